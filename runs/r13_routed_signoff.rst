Run r13: the second full pass to GDS, and the whole sign-off run on it
======================================================================

Commit ``b3e7cd9`` (the decoder's second increment split between CHECK and SUM, reason in that commit)
with the flow of ``82d8c12``: synthesis to global routing in a work folder of its own with 4 threads,
detailed routing, fill, final report and GDS with 14 threads. The views were written again by the final
stage of ``b6cf534``, which renames the nets that kept a scan port's name (see below); the routed
database is unchanged by it. Sign-off run ``full5`` (with ``--record``) and ``scripts/project_checks.sh``
were made on the result. The RTL of the repository at ``9f69d19`` and later is this run's RTL.

What the tools said
-------------------

Placement, tree and global routing (the flow's figures; the repairs after the tree keep 20 ps of setup
and 15 ps of hold margin)::

    3_6  final | ... |   4.522 | ... | u_decoder.increment3_low\[25\]$_DFFE_PP_/D   (0 endpoints)
    tree: worst slack max 10.2, min 13.0;  [INFO RSZ-0032] Inserted 5695 hold buffers.
    grt: Total 5376191 1449845 26.97%  0 / 0 / 0;  Total wirelength: 999619 um
    grt  final | ... | -59.291 | ... | u_decoder.increment3_low\[25\]$_DFFE_PP_/D   (54 endpoints)

Detailed routing (75 min, 14 threads beside other work, 39.7 GB at most)::

    Number of violations: 31440, 4865, 3428, 135, 8, 1 (16 iterations), 0
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 829980 um.

First views, sign-off run ``full4`` (stopped once the cause was clear)::

    fail drivers: 32 nets with drivers that can fight ...: scan_out[0], scan_out[10], ...
    fail registers: 1402 of 15358 registers' next states differ from the synthesised netlist
    error run: the workload test=workload fails on the final netlist

Sign-off run ``full5`` on the views written again::

    fail setup/func/SS: -0.06702 ns, u_decoder.snap_wdata[129] to u_decoder.increment3_low[25]; 15 of 32353 endpoints miss
    fail hold/func/FF: -0.011598 ns, cpl_ready to u_tracker.queue_read_slot; 5 of 32322 endpoints miss
    fail slew/func/FF: 12 pins over; worst _085969_/A2 0.3217 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.059258 ns (at most 0.04715), u_tracker.outstanding[0][61]; 6 of 962 port registers over

Worst path of each mode, corner and check in ``full5``::

    func  SS setup   -67.0 ps  u_decoder.snap_wdata[129] -> u_decoder.increment3_low[25]
    func  SS hold     +2.7 ps  scan_in[8] -> u_tracker.length[0][11]
    func  FF setup  +174.9 ps  cpl_ready -> u_tracker.port_record[95]
    func  FF hold    -11.6 ps  cpl_ready -> u_tracker.queue_read_slot
    shift SS setup  +533.4 ps  u_headers.entries[10][19] -> u_headers.head[19]
    shift SS hold     +2.7 ps  scan_in[8] -> u_tracker.length[0][11]
    shift FF setup  +707.8 ps  u_headers.entries[10][19] -> u_headers.head[19]
    shift FF hold    -11.6 ps  cpl_ready -> u_tracker.queue_read_slot

Global routing's congestion (the flow's resource table after its repair) and the IR check::

    M2 32.39%  M3 42.04%  M4 22.50%  M5 26.38%  M6 15.70%  M7 10.50%   overflow 0 / 0 / 0   (r12, same floorplan)
    Total          5376191       1449845           26.97%             0 /  0 /  0        (r13)
    VSS: Worstcase IR drop: 1.74e-02 V, Percentage drop: 2.77 %
    VDD: Worstcase IR drop: 1.75e-02 V, Percentage drop: 2.78 %     (power 135.47 mW at SS)

With the pending list of this commit, a run of electrical, slack, clocks, ir and routing alone
(``pendcheck5``) read ``open: slack, clocks, electrical`` and passed ir and routing, so every miss of
``full5`` stands in the list.

Project checks (``scripts/project_checks.sh``)::

    pass  scan_shift, xprop, utilization, final_targets, clocks_fast
    FAIL  clocks_slow: core_clk registers 259.8 to 363.4 ps, skew 103.6 ps (insertion over 350 ps)
          rx_clk registers 198.7 to 244.2 ps, skew 45.6 ps

Diagnosis and fixes
-------------------

- The chains are stitched again after the tree, now behind the port buffers (no port without its
  buffer). The net that left each chain's old last flop kept the port's name while the port sat on the
  buffer's output, and the Verilog writer gave the two one name: every check that reads the netlist saw
  32 double-driven nets. The final stage now renames such nets (``flow/scripts/final_pre.tcl``), and
  structure, equivalence, crossings, gate simulation, power and the scan and four-state checks passed.
- Setup misses only on the decoder's new low half, a three-operand 24-bit add in CHECK, which the mapper
  builds as two adds in a row. A carry-save form (``8573b1d``) placed well but stopped global routing
  with GRT-0229 at the rx clock root on every retry, so it was taken back (``9f69d19``).
- The tree's register skew, 60 ps with placement parasitics at the tree stage, came out at 104 ps after
  routing: the 5,695 hold buffers and the timing repair after the tree moved the leaves. The insertion
  limit is missed by 13 ps.
- Hold misses by up to 12 ps at FF on the completion port's ``cpl_ready`` input and on three tracker
  paths, against 15 ps of margin in the flow's estimate.

Not checked
-----------

``make signoff`` was not run from a clean checkout end to end on this RTL: the clean rebuild of the
carry-save form (``8573b1d``) stopped in global routing, as above. The ECO stage was tried on r11's
routed database only: its repair from a fresh global route took setup from -57.5 to -48.1 ps, and its
detailed routing stayed in pin access for 25 minutes at 29 GB and was stopped; running beside r12's
detailed routing, it had made the kernel end that run for memory.
