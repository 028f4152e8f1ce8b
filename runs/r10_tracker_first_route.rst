Run r10: per-message counts, the tree with macro buffers, global routing
========================================================================

Commit ``b35ee34`` (each message subtracts its own count) with the tree hooks of ``efb9095`` and the
leaf-ordered scan chains of ``60cbf56``; synthesis through global routing, stopped during the global
route stage's timing repair in favour of r11.

What the tools said
-------------------

After detailed placement (SS, placement parasitics, committed SDC, no repair)::

    RESULT mode func clock core_clk setup_wns_ps -81.710083
    RESULT mode func setup_wns_ps -81.7100834705572 setup_tns_ps -2409.96201736198
    u_tracker.exhausted[22]$_DFFE_PP_/D       891.59  973.30  -81.71 (VIOLATED)
    u_decoder.increment3[40]$_DFFE_PP_/D      886.19  953.45  -67.26 (VIOLATED)

Tree stage::

    cts_post: rx_clk has 2175 flops under 112 leaf nets, 4 chains of at most 544
    cts_post: core_clk has 13087 flops under 799 leaf nets, 28 chains of at most 468
    [INFO RSZ-0046] Found 2460 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5844 hold buffers.
    worst slack max -68.1
    worst slack min 9.2
    RESULT corner slow clock core_clk registers 13121 insertion_min_ps 298.9 insertion_max_ps 406.6 skew_ps 107.8
    RESULT corner slow clock rx_clk registers 2211 insertion_min_ps 232.1 insertion_max_ps 291.9 skew_ps 59.8

Global routing (no overflow, 1 min 39 s)::

    Total          5290634       1353483           25.58%             0 /  0 /  0

Diagnosis
---------

- Per-message subtraction took the 32-to-1 selection off the count update, but the choice of subtrahend
  stood ahead of the subtract, and the mapper laid the subtract's carries out as a chain behind it
  (exhausted flag, -82 ps). The decoder's inc3 add, from registers to registers, was mapped the same way
  (27 cells of alternating AOI and OAI). The mapper meets its own critical path and relaxes every
  other path up to it, about 870 ps without wires; placement then adds 60 to 100 ps. Commit ``7e305b8``
  forms both differences from registers, and the place target runs the flow's timing repair after
  detailed placement.
- Ordering the chains by clock leaf cut the tree stage's hold buffers from 11,328 (r09) to 5,844; what
  remains is register-to-register hold under 108 ps of register skew on core_clk (most at the AW skid
  address and the walker's piece register), which grows where the north macros' cluster buffer hangs
  on the tree.
- The tree stage's setup repair ended at -68 ps on the relaxed adders and the stage's timing repair
  after global routing went on slowly (-65 ps after 1,361 iterations); the run was stopped there.
