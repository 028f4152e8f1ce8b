Run r20: the tracker's registers packed, the rtl check passing, and global routing congested
============================================================================================

Meant as the closing run of A0 and B0 from one commit: a clean clone with an empty build folder and
``make signoff FLOW_THREADS=14 SIGNOFF_ARGS=--record``. It stopped in global routing twice and was
not completed; the RTL change that it tested was then taken back out of the released RTL (below).
Every figure here is this run's unless it names another.

Why the tracker's registers were packed
---------------------------------------

r19's sign-off failed only on ``rtl``: 480 RTL and 524 netlist registers of ``u_tracker`` without a
partner, 100 next states and 8 snapshot macro enables reported as differing. The cause lies in the
flow's synthesis, not in the check. In the flow's ``synth -run :fine``, Yosys takes each of the
tracker's per-message arrays whose 32 entries are all read at once (``length [MSGS]``,
``outstanding [MSGS]``, ``remaining [MSGS]``) for a memory and widens it to two words of 16 entries,
so that its flip-flops are named by half and flat bit (``u_tracker.length[0][0..319]``,
``outstanding[0][0..127]``). The check reads the RTL with ``memory_collect; memory_map`` and no
widening, and names the same registers by entry (``outstanding[31][6]``). A synthesis of the tracker
alone with the flow's script showed the widened memories (``$memory\length$wren[0][0][300]``), and
none once the arrays were declared packed.

Three builds decided the change. The check ran with ``--only rtl`` on a copy of the configuration
whose database is the floorplan's, which already holds the final netlist's registers:

==============================================  ==========  ========================================
RTL                                             cells       ``rtl``
==============================================  ==========  ========================================
r19 (arrays), final database                    79,767      fail: 100 registers, 8 macro inputs
``7e8b4d2``: ``length``, ``outstanding``        79,318      fail: 31 registers (``remaining`` now
packed; floorplan database                                  widened), 8 macro inputs
``79312da``: all six per-message registers      78,757      **pass**, 6 of 6 items, 88 s
packed; floorplan database
==============================================  ==========  ========================================

The bench's twelve runs pass on each version. The queue of two completion records stays an array:
Yosys keeps it as two words of 124 bits, named as the RTL names them.

The physical build of ``79312da``
---------------------------------

Synthesis 78,757 cells (r19: 79,767); the placement repair found no setup violation and added 240
hold buffers. The tree stage's repair left -1.5 ps against its 20 ps setup margin and inserted
**10,725 hold buffers** (r19: 8,455) for 4,664 endpoints; the stage's last report read -2.9 ps of
setup and +10.0 ps of hold.

Global routing, first try (clone of ``79312da``): overflow 0 in the first route; the repair of slew and
capacitance then added 210 buffers on 99 nets, and legalizing them failed::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [INFO DPL-0035]  wire26960
    [ERROR DPL-0036] Detailed placement failed.

``236254a`` wraps that legalization (``flow/scripts/grt_pre.tcl``): where it fails, the cells are
reported with their places and it runs again with four times the reach. The clone was fast-forwarded
to it; the content stamps left every stage up to the tree as it was, and global routing ran again::

    grt_pre: wire26960 (BUFx10_ASAP7_75t_L) not placed at (132.300, 259.200) um, over macro: none
    [INFO DPL-0005] Max displacement: +/- 37037 sites horizontally, +/- 1481 rows vertically.
    max displacement           32.6 u

So the buffer lay in the top row of the core (y 259.2 of 259.449 um), under the north edge's scan
pins, with no free site within 100 rows. The timing repair then took setup from -68.3 to -25.0 ps
(``u_decoder.increment2[44]``, 129 endpoints left; r19 at the same point: -39.6 ps), added 180
buffers and 687 hold buffers, and the incremental global route after it ended::

    [ERROR GRT-0116] Global routing finished with congestion.

The stage stopped there after 31 minutes, with no database written. The congestion map was not
read: the session's time ran out first (the run's GRT stage ended at 11:34; its result was read at
14:04).

What this leaves
----------------

- The packed tracker closes ``rtl`` in sign-off's terms, and its logic passes the bench, but its
  netlist placed differently: 2,270 more hold buffers at the tree stage and a congested global route
  after repair. Both are open; the next step is the congestion map of this build (where the 687 hold
  buffers and the top-row buffers went), not another run.
- Since no packed build reached a routed database, the released RTL keeps the arrays (r19's RTL, which
  ``make`` rebuilds to r19's routed and signed-off database), and ``rtl`` stays in ``signoff/pending``
  with its cause, now the project's and not the tool's. ``7e8b4d2`` and ``79312da`` hold the change.
- ``flow/scripts/grt_pre.tcl`` and the ECO routing fallback of ``7e8b4d2`` (every net from its guides
  after a DRT-1231 stop; B0 in one such session) stay: the first acts only where legalization fails,
  which r19's build never did; the second was not run in r20, as no build reached the ECO.

The congested route run again
-----------------------------

The global-route stage was run again on this build's tree database (``4_cts.odb`` of the r20 build
folder, 4 threads, ``flow/scripts/grt_pre.tcl`` of ``c6d2fcc``, by the flow's ``do-5_1_grt`` with the
recipe's settings). It repeated the first try step by step: overflow 0 in the first route (26.76% of
the resources used), the same DPL-0036 on ``wire26960`` and its retry, the repair's 180 buffers and
687 hold buffers, and GRT-0116 in the incremental route after the repair. Where that route ends in
congestion, ``c6d2fcc`` routes every net again with the stage's congestion iterations::

    grt_pre: incremental global routing ended in congestion (GRT-0116); every net is routed again
    Total          5376162       1446718           26.91%             0 /  0 /  0
    [INFO GRT-0014] Routed nets: 97657
    5_1_grt                         3849           3015 acf4cd8b59509591f60a

So the congestion lay in the incremental route's bookkeeping, not in the placement: every net of the
same placement routed from scratch has no overflow, at 26.91% use against 26.76% before the repair.
The stage wrote its database (3,849 s, 3.0 GB). That database was not routed further.
