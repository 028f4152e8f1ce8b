Run r09: clock tree trials on a new placement
=============================================

Commits ``19236de`` to ``efb9095`` (the flush's rx hold, clock pins along their track, the SRAM clock
buffers), synthesis through detailed placement, then the tree stage with three versions of the macro
clock hook, each tried on the same placed database in a session that stops before timing repair. The
last version went on through the flow's tree stage with repair.

What the tools said
-------------------

After detailed placement (SS, placement parasitics, committed SDC)::

    RESULT mode func clock core_clk setup_wns_ps -72.239212
    RESULT mode func clock rx_clk setup_wns_ps 41.040726
    RESULT mode func hold_wns_ps 12.381923660891049
    u_tracker.remaining[1][332]$_DFFE_PP_/D  886.64  958.88  -72.24 (VIOLATED)

Macro clock pins on the input net of the nearest leaf buffer (before repair)::

    worst slack max -322.7
    11  214.4  176.7   48.6  267.1 ^ clkbuf_5_23_0_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
    20   13.0   60.9  569.8  836.9 ^ clkbuf_leaf_56_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)

A buffer of their own, fed two levels above the leaf (``clock_report.tcl``, SS, placement parasitics)::

    worst slack max -115.8 / min -84.2
    RESULT ... macro u_snapshots.g_macro[0].u_ram/clk arrival_ps 404.8 offset_ps +81.3
    RESULT ... macro u_contexts.g_macro[0].u_ram/rclk arrival_ps 278.6 offset_ps -45.0

With cluster buffers fed two levels higher for groups spread over 30 um::

    worst slack max -116.5 / min -86.5
    RESULT corner slow clock core_clk registers 13121 insertion_min_ps 285.3 insertion_max_ps 391.4 skew_ps 106.1
    RESULT ... macro u_snapshots.g_macro[0].u_ram/clk arrival_ps 316.2 offset_ps -18.0
    RESULT ... macro u_datatypes.g_macro[1].u_ram/clk arrival_ps 326.4 offset_ps -7.8
    RESULT corner slow clock rx_clk registers 2211 insertion_min_ps 226.0 insertion_max_ps 273.4 skew_ps 47.4

Diagnosis and fixes
-------------------

- The same logic as r07 placed 51 ps worse (-72 against -21 ps): the completion tracker's count update
  (a 32-to-1 selection, a 21-bit subtract and a fanout back to 32 counts) moves with placement. Each
  message now subtracts its own count (commit ``b35ee34``), which takes the selection off the path.
- Hung directly on a tree net, the macro pins and their wires loaded it to 214 fF and one leaf took
  570 ps. A buffer per pin fixed that, but the north row, fed from a net 60 to 75 um away, came 70 to
  80 ps late. With a cluster buffer at the centre of each spread group, fed two levels higher, every
  macro is 8 to 77 ps ahead of its clock's mean.
- The register tree itself spreads over 106 ps on core_clk at this estimate (285 to 391 ps), more than
  the tree builder gave without the macro loads on its upper levels (r08: 300 to about 330 ps).
- The synthesis hook crashed (signal 11) on the next netlist in ``unset_path_exceptions``, which read
  pins of flops that the scan swap had destroyed; the bound is now dropped before the swap.
