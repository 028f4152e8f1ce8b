Run r02: integrated design through detailed placement
=====================================================

The first run of the whole RTL (one engine, commit ``e1ee349``) through synthesis, floorplan,
global and detailed placement with the project's flow settings, timed afterwards at the slow corner
(SS, 0.63 V, 100 C) with placement parasitics, 5% derates and the specification's uncertainty.

What the tools said
-------------------

Synthesis and scan (``1_synth.log``)::

    72743  2.1E+04 cells
    scan: replaced 15145 flops, kept 64 synchronizer flops plain
    scan: rx_clk has 2171 flops in 4 chains of at most 543
    scan: core_clk has 12974 flops in 28 chains of at most 464

Detailed placement, first try (``3_5_place_dp.log``)::

    [WARNING DPL-0008] Region placement check failed (1).
     u_tracker.port_record\[26\]$_DFFE_PP_
    [ERROR DPL-0033] detailed placement checks failed.

Placed timing (``scripts/report_placed_timing.tcl``)::

    RESULT mode func clock core_clk setup_wns_ps -123.54229
    RESULT mode func clock rx_clk setup_wns_ps 123.501099
    RESULT mode func hold_wns_ps 12.359857110826713
    RESULT mode shift setup_wns_ps 513.5940027139749 setup_tns_ps 0.0

Diagnosis and fixes
-------------------

- The detailed placer's improver moved one completion port flop out of its region after
  legalization. The improver is off (``ENABLE_DPO = 0``); detailed placement then passed its checks.
- Of the core endpoints worse than the 47 ps target, 287 end in the tracker's remaining-count
  update and 4 in the walker's piece address. The tracker's path started at the registered message
  selects, compared them for a same-message collision, buffered that to the subtrahend mux and only
  then subtracted. The collision and the subtrahend are now registered a cycle earlier.

Figures
-------

=====================================  =============================================
synthesized cells                       72,743 (21,000 um2 with macros), 15,209 flops
core at the floorplan                   42,970 um2, 51.2% utilization
die                                     172.7 x 259.2 um, 1.501 to 1
placed cells                            75,141 (taps and fill not counted), SLVT 0%
func, SS, setup WNS / TNS               -123.5 ps / -27.3 ns (core_clk); +123.5 ps (rx_clk)
func, SS, hold WNS                      +12.4 ps
shift, SS, setup WNS                    +513.6 ps
floorplan and scan checks               all 21 items pass (``scripts/check_floorplan.tcl``)
=====================================  =============================================

Not checked in this run: clock trees, routing, the fast corner (hold is read at SS only), IR drop.
