Run r20: the closing run of A0 and B0 from one commit
=====================================================

A clean clone of ``79312da`` with an empty build folder, and ``make signoff FLOW_THREADS=14
SIGNOFF_ARGS=--record``, started 2026-12-24 09:35 UTC, with no change to the clone during the run.
Every figure below is this run's unless it names another.

Why the tracker's registers were packed
---------------------------------------

r19's sign-off failed only on ``rtl``: 480 RTL and 524 netlist registers of ``u_tracker`` without a
partner, 100 next states and 8 snapshot macro enables reported as differing. The cause is the flow's
synthesis, not the check. In the flow's ``synth -run :fine``, Yosys took each of the tracker's
per-message arrays (``length [MSGS]``, ``outstanding [MSGS]``), whose 32 words are all read at once,
for a memory and widened it to two words of 16 entries, so that its flip-flops were named by half and
flat bit (``u_tracker.length[0][0..319]``, ``outstanding[0][0..127]``). The check reads the RTL with
``memory_collect; memory_map`` and no widening, and names the same registers by entry
(``outstanding[31][6]``). A synthesis of the tracker alone with the flow's script showed the widened
memories (``$memory\length$wren[0][0][300]``), and none once the arrays were declared packed.

Two builds decided the change (the check run with ``--only rtl`` on a copy of the configuration whose
database is the floorplan's, which already holds the final netlist's registers):

=========================================  ==========  =============================================
RTL                                        cells       ``rtl``
=========================================  ==========  =============================================
r19 (arrays)                               79,767      fail: 100 registers, 8 macro inputs
``7e8b4d2``: ``length``, ``outstanding``   79,318      fail: 31 registers (``remaining`` now widened),
packed                                                 8 macro inputs; 24 netlist registers unpaired
``79312da``: all six per-message           78,757      **pass**, 6 of 6 items, 88 s
registers packed
=========================================  ==========  =============================================

The logic is the same: the bench's twelve runs pass on each version, and the sign-off's ``equiv`` and
``rtl`` of this run prove it register by register. The queue of two completion records stays an
array: Yosys keeps it as two words of 124 bits, named as the RTL names them. This is the third RTL
change after freeze; its reason is r19's sign-off report.
