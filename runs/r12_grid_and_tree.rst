Run r12: the new power grid and clock tree, stopped in detailed routing
=======================================================================

Commit ``82d8c12`` (RTL of ``7e305b8``), the flow from synthesis with the power grid, tree and repair
settings below. Before it, trials on r11's databases decided those settings: the IR check of the
sign-off command on r11's routed database with its grid rebuilt (``pdngen`` on ``6_final.odb``, signal
wiring kept), and the tree stage alone on r11's placement with different buffer and clustering settings.
The run reached detailed routing, where it was killed by the kernel for memory (signal 9 at 30.6 GB)
while a trial of the ECO stage routed beside it. Its global routing showed that the decoder's second
increment still missed, and the next run (r13) carries that fix.

Grid trials
-----------

The sign-off command's ``ir`` check alone, on r11's routed database at its 135 mW (SS), against 3%::

    grid                                          feeds            VSS      VDD     worst
    r11 (M8, M9 1.6 um at 16 um, core M5 only)    1 point a bump   8.86%    8.06%   context macro
    r11                                           pad width        6.74%    6.66%   context macro
    + macro grids, M5 pairs every 1.08 um         pad width        4.22%    4.54%   context macro
    + M8 and M9 2.0 um at 8 um                    pad width        2.95%    (pass)  context macro
    + context macros' M6 straps                   pad width        error: VSS is not in one piece
    + context macros' M5 pairs every 0.54 um      pad width        2.77%    (pass)  17.5 mV, context macro

- Fed at one point per bump, the current crowded into a 1.6 um square on each strap; the pad covers the
  strap over its whole 16 um, and the feed points now follow it (``scripts/bump_sources.tcl``).
- The macros' M4 supply bars met the core's M5 straps once or twice each, and the macros dropped about
  20 mV more than the cells beside them. Macro grids with M5 pairs every 1.08 um, joined to the core's
  M6, took that to a few millivolts.
- The remaining drop was spread over the mesh above M7: the 2 um straps at 8 um a rail (the deck's widest
  line on M8 and M9) fixed it. The context macros' own M6 straps left their grid cut off from the core's
  (no M7 strap crosses a 6 um macro), so those macros only take denser M5 pairs.
- The macros' power in this analysis is the Liberty power (their clock pins are charged on every edge)
  plus the figures in the limits, 82 mW for the 17 macros; see the specification's grid section.

Tree trials
-----------

The tree stage alone (``do-4_1_cts`` with the committed hooks) on r11's placement, measured by
``scripts/clock_report.tcl`` at SS with placement parasitics; WNS is the flow's after its repair in the
tree hook::

    buffers               clusters         core_clk registers   skew     rx_clk      WNS after repair
    BUFx12f, x8, x4f      default          293.0 to 385.5 ps    92.6     46.6 ps     -109.0 ps  (r11)
    BUFx12f               default          282.4 to 343.7 ps    61.3     34.8 ps     -38.6 ps
    BUFx12f               12 sinks, 20 um  254.3 to 350.5 ps    96.3     34.8 ps     -27.6 ps
    BUFx12f, x8           12 sinks, 20 um  266.0 to 374.9 ps    108.9    44.0 ps     -36.5 ps
    BUFx12f               8 sinks, 15 um   257.9 to 348.6 ps    90.7     40.8 ps     -41.1 ps
    BUFx12f               16 sinks, 30 um  236.7 to 347.0 ps    110.3    45.7 ps     -27.6 ps

With BUFx8 in the list the builder characterised the tree on it, and the upper levels took 50 to 60 ps
each. BUFx12f alone with the default clustering gave the lowest insertion and skew, and r12 uses it.
On r11, 67 ps of skew between the decoder's launching and capturing leaves had made most of its miss.

The run
-------

Placement, its repair, the tree stage and global routing (the flow's figures)::

    3_6  final | ... |  -0.785 | ... | u_decoder.increment3\[44\]$_DFFE_PP_/D     (2 endpoints)
    tree: worst slack max -26.8, min 11.7;  [INFO RSZ-0032] Inserted 7107 hold buffers.
    clock_report (placement parasitics): core_clk registers 282.7 to 343.1 ps, skew 60.3 ps;
                                         rx_clk 232.6 to 272.7 ps, skew 40.1 ps
    grt: Total 5336120 1410056 26.42%  0 / 0 / 0;  Total wirelength: 972972 um
    grt  final | ... | -54.924 | ... | u_decoder.increment3\[43\]$_DFFE_PP_/D     (174 endpoints)
    detailed routing, iteration 0 at 60%: Command terminated by signal 9 (peak 30.6 GB)

A fresh global route of ``5_1_grt.odb`` in a session of its own (a rougher estimate than the flow's)
ranked the misses: ``u_decoder.increment3`` at -102 ps, ``u_tracker.exhausted`` and
``u_walker.prepared_increment`` near -50 ps, the others within 20 ps. The decoder's 48-bit add from
``increment2`` in the SUM cycle maps as a carry chain that resizing does not recover; commit
``b3e7cd9`` forms its low half in CHECK and its high half in SUM (reason recorded there).

Not checked
-----------

No routed database, so no sign-off run. The scan ports' buffers after restitching were checked on r11's
placed database (``scan::stitch`` again: 0 of 64 ports without a buffer, against 64 with the previous
script), not on this run.
