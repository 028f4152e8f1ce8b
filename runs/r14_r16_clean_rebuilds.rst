Runs r14 to r16: clean-clone rebuilds, the decoder's carry-save form, the tree and the ECO stage
==================================================================================================

Each run was made in a fresh ``git clone`` of the repository with an empty build folder of its own,
by the make targets of the README. All figures below are the flow's (its estimates to global routing,
the final stage's extraction after routing) unless marked as sign-off.

r14: r13 rebuilt from a clean clone
-----------------------------------

Commit ``b81e7aa`` (RTL and flow of r13), ``make grt FLOW_THREADS=4`` in a clean clone (38 minutes).
The placed database was bit for bit that of r13 (same checksum), and the tree and global routing gave
r13's figures: 5,695 hold buffers, worst slack +10.2 ps setup and +13.0 ps hold after the tree, and
-59.291 ps on ``u_decoder.increment3_low[25]`` (54 endpoints) after the repair at global routing. The
flow repeats exactly from committed files; the run was not routed further (its routing is r13's).

r15: the decoder's carry-save form
----------------------------------

Commit ``64a3970``: the decoder's second increment from its carry-save form (one 2-operand add a
cycle; reason in that commit), and a step after the tree that removes the tree builder's delay
buffers at a register tree's root where they make the free registers later than the gated ones.
``make grt FLOW_THREADS=8`` in a clean clone::

    placement repair   worst +0.3 ps (the decoder no longer the worst path)
    tree               core_clk: free registers 303.0 ps, gated 304.5 ps at the step's measurement, so
                       the root delay buffer (32.6 ps) stayed; 8,888 hold buffers; worst -14.6 / +14.3 ps
    grt                -47.4 ps (148 endpoints), u_walker.prepared_increment; overflow 0

The free registers' arrivals at the end of the tree stage (placement parasitics, SS) were 310 to 376 ps
against 281 to 331 ps for the gated ones. The cause was the SRAM cluster buffers: each stood at its
macros' centre and hung a wire of up to 174 um on a level-1 trunk net of the register tree, which
slowed one half of that tree by 27 ps against the other. Moving the eight cluster buffers beside the
drivers of their source nets on this database gave 288 to 333 ps for the free registers (mean 309 ps
instead of 337 ps), the gated ones unchanged. The run was stopped at the start of detailed routing to
take that change (``3e5d47c``).

r16: the whole chain from a clean clone, with the ECO stage
-----------------------------------------------------------

A clean clone of ``123d298`` and ``make signoff FLOW_THREADS=14 SIGNOFF_ARGS=--record`` (one
command). While the run was in detailed routing, the clone was fast-forwarded to ``9819440``; the
commits between change only ``flow/scripts/eco.tcl``, ``.ci/run`` and ``scripts/run_tests.sh``, which
no stage before the ECO reads, so every stage ran on the content of ``9819440``.

Placement was the same as r15's (8 and 14 threads gave the same result). The tree with the cluster
buffers beside their sources: free registers 288 to 333 ps, gated 281 to 331 ps (placement
parasitics, SS; r13: 310 to 351 and 275 to 314), 8,455 hold buffers, worst -13.8 / +12.4 ps after the
repair. Global routing and detailed routing::

    grt   -39.6 ps (143 endpoints), u_walker.prepared_increment[7]; 379 hold buffers in the repair
          M2 32.64%  M3 43.60%  M4 23.60%  M5 26.36%  M6 14.83%  M7 9.48%   total 26.73%, overflow 0
    drt   58 minutes at 14 threads, 38.6 GB at most; violations 30,566, 4,513, 3,101, ... 1, 0

The final stage's extraction read -32.0 ps of setup and -0.1 ps of hold (scan enable free) before
the ECO. The ECO then, by the same extraction: 3 slew buffers; setup repair with a 15 ps margin
(resized cells, 8 cloned gates, pins swapped on 145 cells; not every endpoint reached the margin);
6 hold buffers; 17 cells added, 38 changed, 684 cells beside them and 224 nets with changed pins,
1,454 nets to reroute. Its first detailed routing stopped on ``u_headers.head[27]/SE`` (DRT-1231,
no access point); the retry freed the 58 nets of that cell and the cells beside it and went on. The
router's first pass then reported 32,244 violations, as many as a full route's first pass: the
ECO's detailed routing works over the whole database, not only the freed nets.

Sign-off run ``full`` (with ``--record``), both modes, SS, TT and FF::

    SIGNOFF FAIL pearlite_dtu (not signed off): 25 passed; failed: slack, clocks, electrical
    fail setup/func/SS: -0.037876 ns, u_walker.arrival[224] to u_walker.prepared_increment[33]; 59 of 32447 endpoints miss
    fail hold/func/SS: -0.005628 ns, scan_in[8] to u_tracker.exhausted[19]/SI; 1 endpoint (TT -0.002451 ns)
    fail hold/func/FF: -0.002324 ns, scan_in[19] to u_walker.piece[3]/SI; 2 endpoints (shift mode the same)
    clocks and electrical failed only on pending rows of r13 that nothing failed under any more
    (port skew at three corners, slew at FF): those rows are removed
    pass: macros, gatesim, lvs, power, mutants, ir (2.76% VDD, 2.77% VSS), drc (98 of 486 windows),
          rtl, routing, exceptions, constrained, sdc, goals, faults and the rest

Project checks (``scripts/project_checks.sh``): scan_shift, xprop, utilization, final_targets,
clocks_slow and clocks_fast all pass. ``core_clk`` registers 265.8 to 327.1 ps at SS (skew 61.3 ps;
r13: 259.8 to 363.4 ps), ``rx_clk`` 193.4 to 220.2 ps; 0 of 94,445 cells SLVT.

With the pending list of this commit in the clone, a run of slack, clocks and electrical alone
(``pendcheck16``) read ``PASS electrical, OPEN slack, PASS clocks``: every miss of the run stands in
the list, and no row is left that nothing fails under.

What is not clean
-----------------

- The ECO's detailed routing ended at its 20-iteration limit with 1,453 violations in the router's
  own count (736 shorts, 509 end-of-line keep-outs, 112 metal spacing, 58 end-of-line spacing, 21 cut
  spacing, 14 cut shorts, 3 others; ``6_eco_drc.rpt``), against 0 for the routed database before it.
  The sign-off command's routing, DRC (98 of 486 windows drawn) and LVS checks passed and did not see
  them. They are a miss of this run: the ECO's routing has to be confined to the freed nets, or the
  ECO's changes routed in the flow's own detailed routing, before the GDS can be taken as clean.
- The ECO's first detailed routing stopped on ``u_headers.head[27]/SE`` (DRT-1231); the scripted retry
  went on. On r13's database the same stop came on ``u_tracker.queue[0][40]/SE`` before and after the
  neighbours' nets were freed; padding the moving cells was added without a separate trial.
- Hold now misses only on scan-input paths that the ECO rerouted (2 to 6 ps); setup misses by 37.9 ps
  on the walker, whose paths the ECO's setup repair (15 ps margin) did not bring to its margin.
