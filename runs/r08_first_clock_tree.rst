Run r08: the first clock tree (trial)
=====================================

Commit ``8c99c11``: the clock tree stage on r07's placed database, with the SRAM clock pins taken off
the clock nets before the tree and hung on the nearest leaf buffer's net after it, the SDC sourced again
with the tree built, and the flow's setup and hold repair (hold margin 10 ps, slow and fast corners).
Then global routing of the same database as a trial.

What the tools said
-------------------

::

    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 6624 sinks.
    [INFO CTS-0011]  Clock net "rx_clk_regs" for registers has 1695 sinks.
    cts_post: u_datatypes.g_macro\[1\].u_ram/clk on clknet_leaf_37_core_clk_regs, 74.646 um away
    cts_post: u_snapshots.g_macro\[0\].u_ram/clk on clknet_leaf_33_core_clk_regs, 71.61 um away
    setup repair: WNS -82.690 ps at iteration 0, +0.018 ps at the end (322 endpoints)
    [INFO RSZ-0046] Found 7413 endpoints with hold violations.
    hold repair: WNS -78.713 ps at u_datatypes.g_macro[1].u_ram/wd_in[27]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 12443 hold buffers.
    worst slack max -2.5
    worst slack min -25.0

Clock report (``scripts/clock_report.tcl``, SS, placement parasitics, the tree on M5)::

    RESULT corner slow clock core_clk sinks 13138 insertion_min_ps 300.0 insertion_max_ps 453.8 mean_ps 332.2 skew_ps 153.8
    RESULT ... macro u_snapshots.g_macro[0].u_ram/clk arrival_ps 453.8 offset_ps +121.5
    RESULT ... macro u_payload.u_ram.g_macro[7].u_ram/rclk arrival_ps 363.9 offset_ps +31.6

Global routing of this database stopped in pin access::

    [ERROR DRT-0074] No access point for PIN/core_clk.
    [ERROR DRT-0074] No access point for PIN/rx_clk.

Diagnosis and fixes
-------------------

- Every SRAM was clocked 30 to 120 ps after the registers' mean arrival, because the nearest leaf net
  of the register tree lay up to 75 um away. The macros' inputs need 50 ps of hold, so hold repair put
  about five buffers on most of the 1,900 macro inputs: 12,443 in all, 5% of the area. The macro clock
  pins now join the input net of the nearest leaf buffer, a buffer ahead of the registers.
- The clock pins were 0.024 um long along their M4 track and 0.144 um across it, and the router found
  no access point. They now have the shape of the other M4 pins (0.084 by 0.024 um).
- Setup repair after the tree took 4 minutes; the tree itself 24 seconds.

This database was not routed further; the next run starts again from synthesis with both fixes.
