Run r19: the closing run of A0, its ECO by threshold swaps, and what it left open
==================================================================================

A clean clone of ``870f3b9`` with an empty build folder, and ``make signoff FLOW_THREADS=14
SIGNOFF_ARGS=--record``. Twice the ECO stage failed or missed, and each time the clone was
fast-forwarded to a commit that changes only the ECO's scripts (``flow/scripts/eco.tcl`` and
``eco_lib.tcl``), and the ECO stage and every step after it ran again from the final stage's views
(``6_pre_eco.*``), which no changed file feeds. The last ECO ran on the content of ``592f699``. The
sign-off and the project checks were then run by the commands of ``make signoff``'s recipe, one after
the other, with A0's sign-off before the B0 build instead of after it, so that A0's verdict came first;
B0 was not built in this run (below). This is therefore not "one ``make signoff`` of one commit with
no change during the run", and it is recorded as what it was.

Synthesis to detailed routing
-----------------------------

Every stage up to the ECO repeated r16 (and r18) exactly: 79,767 cells synthesized; after the
placement repair +0.3 ps; the tree stage 8,455 hold buffers, worst -13.8 / +12.4 ps; global routing
379 hold buffers in its repair, overflow 0; detailed routing 30,566, 4,513, 3,101, ..., 129, 1, 0
violations (1 h 07 min at 14 threads, 40.1 GB at most). The final stage's extraction read -32.0 ps of
setup and -0.1 ps of hold (scan enable free, three corners), r16's figures.

The ECO of ``870f3b9``: routing that does not converge
------------------------------------------------------

Threshold swaps: 923 cells to SLVT took setup from -32.0 to +18.2 ps; 65 cells to RVT left one hold
endpoint at -0.15 ps (``u_engines.engine[0].unit.fetched[362]/SI``, fed straight from the register
``...level[1].unit.divisor[16]``), so the repair added 5 hold buffers, destroyed 217 wires and routed
in sessions of its own::

    attempt 1   04:36 to 05:17   1,857 violations, 131, then DRT-1231 on u_walker.piece[32]/SI
    attempt 2   05:17 to 05:58   2,098 violations, 119, then DRT-1231 on u_walker.constants[162]/SI
    attempt 3   05:58 to 06:25   2,270 violations after the first iteration; stopped by hand

Each attempt routed the pin that had stopped the one before and stopped in its third iteration on
another scan pin of a register nowhere near the five new cells. The access list cannot converge on a
placement where any scan pin can lose its last access point once a worker rips up its neighbours, and
each attempt costs 40 minutes, so the ECO now avoids routing wherever swaps can close the round.

Why no cell on that hold path was swapped
-----------------------------------------

The hold path had no cell between the two registers, and the swaps looked up each cell of a path by
the timer's name. The timer names a register ``u_walker.piece[32]$_DFFE_PP_`` where the database holds
``u_walker.piece\[32\]$_DFFE_PP_``, so every register with a bus index was missed: no register had
been swapped in r16's trials or here. ``011d562`` looks registers up by their escaped names, keeps
registers and clock gates out of the SLVT swaps (a faster clock-to-output takes hold slack from every
path a register launches) and clock gates out of the hold swaps. A probe of that ECO on this run's
``6_pre_eco`` database: 922 SLVT swaps, 112 RVT swaps, hold +8.0 ps at every corner, nothing left to
route.

ECO of ``011d562`` and sign-off ``full``
----------------------------------------

The ECO: setup +18.2 ps, hold +8.0 ps, 0 slew and capacitance misses after 922 SLVT and 112 RVT
swaps; no cell moved and no net routed (``6_eco_route.txt``: "none"). Sign-off (``--record``)::

    SIGNOFF FAIL pearlite_dtu (not signed off): 26 passed; failed: rtl, slack
    setup: +18.2 ps at SS in both modes (met)
    fail hold/func/SS: -5.4 ps, scan_in[8] to u_tracker.exhausted[19]/SI (1 endpoint; shift the same)
    fail hold/func/FF: -1.3 ps, scan_in[19] to u_walker.piece[3]/SI (2 endpoints; shift the same)
    fail rtl: "100 of 15160 registers' next states differ from the RTL" (u_tracker.length[1][*],
         u_tracker.outstanding[1][*], ...) and 8 snapshot macro enables; 240 RTL registers and 284
         final registers "have no partner"
    pass equiv: 15,405 of 15,405 registers and 791 outputs of the final netlist proved equal to the
         synthesized netlist

The hold misses are the two scan-input paths of r16, without any reroute this time, so r16's reading
("a scan input whose route changed in the ECO's reroute") was wrong. Their budgets count from the
register clock pin nearest the mean arrival (``at_mean_arrival``); sign-off picks it at each corner
alone (``u_engines.engine[0].unit.level[1].unit.stride3[9]/CLK``, 245.9 ps at SS) against a capture
register at 312.6 ps, and the ECO's session picks it over three corners at once, which read +8.0 ps.
The path is the port, one buffer and the SI pin. ``592f699`` gives input-port paths a hold margin of
25 ps of their own in the RVT swaps.

On the ``rtl`` check: the same run's ``equiv`` proves the final netlist equal to the synthesized one
register by register; r16's synthesis, from the same RTL and scripts on another machine, had the same
cell count, and r16's final netlist passed ``rtl``. Whether r16's synthesis named these registers the
same way is not known: r16's build was not kept. The failing items are registers that the check paired
with no partner or with another; see the closing section.

ECO of ``592f699`` and sign-off ``full``
----------------------------------------

The ECO: 922 SLVT swaps and 112 RVT swaps as before, then the input-port paths under 25 ps of hold:
560 endpoints, 3,349 cells to RVT (1 undone for setup), 55 endpoints still under 25 ps with no cell
left to swap; setup +10.4 ps, hold +8.0 ps, 0 slew and capacitance misses; no cell moved and no net
routed. Sign-off ``full`` (``--record``; 18 minutes at ``-j 14``)::

    SIGNOFF FAIL pearlite_dtu (not signed off): 26 passed; failed: rtl, slack
    slack: every setup and hold item passes; it failed only on the seven pending rows of r16, under
           which nothing failed any more ("remove the row")
      setup/func  +16.0 ps SS (u_ingress.port_user[37] to u_ingress.header_length[6]), +160.8 TT, +226.4 FF
      hold/func   +9.3 ps SS and +9.4 ps TT (scan_in[8] to u_tracker.exhausted[19]/SI),
                  +4.8 ps FF (scan_in[19] to u_walker.piece[3]/SI); shift mode the same
      setup/shift +487.4 ps SS
    rtl: as before (100 registers, 8 macro enables)
    pass: equiv, gatesim (12 tests on both netlists, 4 starts each), clocks (port skew 19.3 ps at SS
          on core_clk, limit 47.2; clock slew 49.5 ps), electrical (worst slew 0.316 ns of 0.32),
          ir (2.76% VDD, 2.77% VSS), power (135.6 mW at SS on the workload), drc (0 on 98 of 486
          windows), lvs, routing (0 violations, 823,547 um), mutants (30 of 30; 19 of 20 in control,
          the survivor DT_CAPTURE), coverage (99.82% lines, 98.81% branches), placement (94,428
          cells), crossings, structure, sdc, constrained, exceptions, goals, faults and the rest

The ``rtl`` check run alone again on the same database (``--only rtl``) and on the database before
the ECO (a scratch copy of the configuration naming ``6_pre_eco.odb``, which has no swapped cell) failed
the same way, item for item. Its list of unproved points shows why: the synthesized netlist names
``u_tracker``'s unpacked arrays by bank and flat bit (``outstanding[0][0]`` to ``outstanding[0][255]``,
``length[0][20]`` to ``length[0][39]``), and the check's reading of the RTL names them by row
(``outstanding[31][6]``), so 480 registers of the RTL and 524 of the netlist get no partner. It stands
in ``signoff/pending`` as a ``tool:`` row. With that list, a run of slack and rtl alone
(``pendcheck19``) read ``PASS slack, OPEN rtl`` (``SIGNOFF PARTIAL``, since the other checks were left out).

Project checks (``scripts/project_checks.sh A0``): scan_shift, xprop, utilization (51.3% of the fixed
core at the floorplan), final_targets (SLVT 922 of 94,428 cells, 1.0%), router (0 violations in
``5_route_drc.rpt``; the ECO routed nothing), clocks_slow and clocks_fast all pass. ``core_clk``
registers 264.7 to 324.5 ps at SS (skew 59.8 ps), port-register offset 20.9 ps; ``rx_clk`` 194.1 to
219.8 ps.

Port paths of A0 under A0's and B0's budgets
--------------------------------------------

``make port-slack`` (``scripts/port_slack.tcl``) on the final database with its extraction, func
mode, one corner and one SDC a session: every group meets both sets of budgets at SS, TT and FF
(``runs/r19/port_slack.txt``). B0's budgets cost the ingress stream 100 ps of setup slack (``rx_t*``
inputs +326.1 to +226.1 ps at SS, ``rx_tready`` +333.1 to +233.1 ps) and the host write outputs 113 ps
(+233.4 to +120.4 ps at SS). The least setup slack under either set is on ``cpl_ready`` (+30.0 ps at
SS), the least hold slack on the host inputs (+14.6 ps at FF). No port path needs a change in A0 for
B0's budgets. On the database of ``011d562``'s ECO, before the input-port hold swaps, the same script
read ``cpl_ready`` at +44.6 ps of setup and +6.4 ps of hold at FF: the swaps traded setup slack where
it was spare.

Hand-off, B0 and what was not run
---------------------------------

- ``make handoff`` (A0) on the final database: the first attempt stopped while copying the sign-off
  reports (the output folder was a relative path, and the copy ran inside the sign-off folder); with
  ``b85198d`` it built every view and read each back (``views.txt``: abstract, six Liberty models, SPEF at
  three corners, netlists, pin DEF and table, SDCs, reports). Its clock table is in the integration
  notes (*r19 hand-off*).
- B0 was started on the final A0 database after A0's sign-off (``make b0``): the script moved the 130
  completion pins to M4 from 196.140 um up the east edge, held 1,876 clock tree cells and 1,135 clock
  nets, made 321 SLVT swaps, added 70 cells and resized 23; 219 cells were new, resized or moved and
  2,555 wires were destroyed. Its first routing session read 12,157 violations after the first
  iteration and 549 after the second, and stopped in the third with DRT-1231 on
  ``u_walker.piece[32]/SI``, the pin that stopped A0's first ECO routing attempt too. Its second attempt
  was still running when the session's time ran out, so B0 has no routed database;
  ``flow/eco_access_known.txt`` now lists both pins of r19's stops from the first attempt on.
  B0's sign-off, its project checks and the disturbance report were not run.
- The hold buffers of the tree stage were not cut (8,455, as in r16); the analysis of r17 and r18
  stands as the plan.
