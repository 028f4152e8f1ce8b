Run r11: the first full pass to GDS and the whole sign-off run
==============================================================

Commit ``7e305b8`` (both count differences from registers, timing repair after placement), with the
placement repair's dont-use hook of ``e7da328`` applied by hand to its stage 3_6; the tree stage with the
hooks of ``60cbf56``; global and detailed routing, fill, final report and GDS through the flow. The
routed database was then swept once by ``flow/scripts/route_sweep.tcl`` (see below), and the final
report and GDS made again. Sign-off runs: ``full`` on the first GDS and ``full2`` on the first sweep,
stopped when the sweep was redone. The second sweep routed the 261 affected nets again (its detailed routing
took about an hour) and ``full3``, a partial sign-off run, was made on its result.

What the tools said
-------------------

Placement (SS, placement parasitics, committed SDC), before and after the placement repair::

    [INFO RSZ-0094] Found 40 endpoints with setup violations.
         0* | ... | -94.500 | ... | u_tracker.remaining\[1\]\[259\]$_
      final | ... |   0.480 | ... | u_tracker.exhausted\
    RESULT mode func clock core_clk setup_wns_ps -2.555123
    RESULT mode func clock rx_clk setup_wns_ps 60.369099
    RESULT mode shift setup_wns_ps 480.0851957396926 setup_tns_ps 0.0
    RESULT mode func hold_wns_ps 12.41503259328584
    pass  slvt_share  0 of 81757 cells SLVT, 0.0% (at most 28%)
    pass  utilization  51.3% of 43520 um2 at the floorplan (target 52%)

Tree stage (the flow's figures, both corners, hold margin 10 ps)::

    cts_post: core_clk has 13087 flops under 782 leaf nets, 28 chains of at most 468
    [INFO RSZ-0046] Found 2105 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4727 hold buffers.
    worst slack max -109.0     (scan_out[4], a chain end far from its pin after restitching)
    worst slack min 8.8

Global routing and its repair (15 min)::

    Total          5391549       1394280           25.86%             0 /  0 /  0
    final | ... | -41.482 | ... | u_decoder.increment3\[44\]$_
    [INFO RSZ-0032] Inserted 324 hold buffers.

Detailed routing (59 min, 14 threads, 37 GB at most)::

    [INFO DRT-0199]   Number of violations = 30803.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 4443.    (iteration 1)
    [INFO DRT-0199]   Number of violations = 141.     (iteration 3)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 800163 um.

First whole sign-off run (``full``)::

    SIGNOFF FAIL pearlite_dtu (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure,
    crossings, power, ir, slack, electrical, faults, record
    fail drivers: 32 nets with drivers that can fight ...: scan_out[0], scan_out[10], ...
    fail registers: 87 of 15332 registers' next states differ from the synthesised netlist
    fail setup/func/SS: -0.050967 ns ... u_decoder.increment2[0] to u_decoder.increment3[44]; 128 of 32301 endpoints miss
    fail hold/func/FF: -0.004051 ns ... u_writer.burst_entry[306] to u_tracker.remaining[1][313]/SI; 2 endpoints miss
    error slow_walker: fails = 'goals' is not a check that can catch a fault

Diagnosis and fixes
-------------------

- Equivalence, the RTL comparison, the gate simulations, power and IR failed for one cause. The tree
  stage stitched the chains again, which moved each scan output port from its old port buffer to the
  new chain end. The old buffer still drove a net that the netlist writer named after the port, and the
  writer joined it to the new end with an assign, so 32 functional nets had two drivers in the netlist
  (not in the layout: LVS traced the GDS clean). Equivalence on each step's database placed the change
  in the restitching. The tree hook now removes buffers that drive nothing (``d415eac``); this database
  was swept once, and the nets that fed the removed buffers were routed again, because fill placed into
  their gaps shorted the wire stubs (LVS in ``full2``: 27 shorts to fillers).
- The slow-walker fault could not be caught by the goals check; the project's workload test
  (``scripts/ingress_goal.sh``) now catches it.
- The core tree's insertion is 374 ps at SS against the 350 ps target, and its registers spread over
  102 ps; the decoder's inc3 add, mapped as a carry chain, misses setup by 51 ps at SS.

Second sign-off run (``full2``, after the first sweep, stopped after these checks)::

    PASS  structure    7 of 7 items passed
    PASS  crossings    5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  power        4 of 4 items passed
    FAIL  lvs          6 of 7 items passed
            fail shorts: 27 shorts: scan_in[8] to the inside of FILLER_586_2180, ...
    FAIL  slack        36 of 39 items passed
            fail setup/func/SS: -0.051104 ns ...; 131 of 32301 endpoints miss, by 1.564 ns in all
            fail hold/func/FF: -0.004051 ns ...; 2 of 32270 endpoints miss

Project checks on the first sweep's final netlist and database (``scripts/project_checks.sh``)::

    pass  scan_shift  (178 s)
    pass  xprop  (32 s)
    pass  utilization  (0 s)
    pass  final_targets  (35 s)
    RESULT corner slow clock core_clk registers 13121 insertion_min_ps 271.9 insertion_max_ps 373.6 skew_ps 101.7
    RESULT corner slow clock rx_clk registers 2211 insertion_min_ps 200.9 insertion_max_ps 248.7 skew_ps 47.8
    RESULT corner fast clock core_clk registers 13121 insertion_min_ps 160.1 insertion_max_ps 228.1 skew_ps 68.0
    FAIL slow core_clk: insertion 373.6 ps over 350 ps

Third sign-off run (``full3``, partial, on the rerouted sweep; slack and electrical had not finished
when this record was written)::

    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VSS: 8.8641 % (at most 3), 55.8 mV at u_contexts.g_macro[1].u_ram (122.973, 40.752)
            fail drop/VDD: 8.0603 % (at most 3), 50.8 mV at u_contexts.g_macro[1].u_ram (122.973, 41.52)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
    FAIL  routing      5 of 7 items passed
            fail rules/Metal_Spacing/M5: 29 ...: _007306_ and clknet_3_3_0_core_clk_regs at 148.548 95.561 um, ...
            fail rules/Metal_Spacing/M6: 1 ...

The rerouting sweep removed the LVS shorts but left 30 spacing markers beside the wide clock trunk
wires, which the first run's routing did not have. IR drop is the first measured figure: 8.9% against 3%, at
the context macros in the south-east, against the specification's estimate of 17 mV; the macro grid's
M5 straps are the likely bottleneck, not the bump pitch (the worst point is at a macro, not between
bumps).
