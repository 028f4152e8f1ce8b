===============================
Pearlite-DTU integration notes
===============================

Pearlite-DTU is one flat hard block, ``pearlite_dtu``, in ASAP7. The NIC places two of them, one per
port. Each block has its own ``rx_clk`` (1.000 ns, from the transport layer) and ``core_clk`` (0.943 ns),
asynchronous to each other, its own two resets, and its supply on the M9 straps of its grid. Everything
the block does at its ports is specified in *Pearlite-DTU interface*. These notes give what the chip needs
to place, clock, constrain and supply it. The block comes in two revisions: A0, and B0, which moves the
completion pins and takes new port budgets.

Every figure names the run that gave it:

- *r16 sign-off* is the whole sign-off run of run r16 (commit ``9819440``), on the routed A0 database
  after its ECO, recorded in the r14 to r16 run record.
- *r16 clock report* is ``scripts/clock_report.tcl`` on that database in the same run.
- *r16 hand-off* is ``make handoff`` on that same database, which also measures the clocks at all
  three corners.
- *r19* is run r19 (record ``runs/r19_closing_run.rst``): the same placement, tree and routing as r16,
  rebuilt from a clean clone, with an ECO of threshold swaps only (no cell moved, no wire changed);
  *r19 sign-off* is its sign-off run, recorded in ``runs/signoff.csv``; *r19 port slack* is
  ``make port-slack`` on its database (``runs/r19/port_slack.txt``).

A0 is not signed off: r19's sign-off run meets setup (+16.0 ps at SS) and hold (+4.8 ps at FF) in
both modes at every corner, and every other check passes but ``rtl``, which pairs the registers of the
completion tracker's arrays with no partner, since synthesis widens those arrays into memories and
renames their flip-flops (listed as open with that cause; the same run proves the final netlist equal to
the synthesized one). The outline, pins, clock tree, grid and
routing of r19 are r16's, so the r16 figures below for these stand for r19's database too; the
timing of r16 does not (r19's ECO swapped cells to SLVT and RVT). ``make handoff`` rebuilt A0's views from
r19's final database (*r19 hand-off*; the clock table below is from it); tables marked r16 hand-off
were not redone from those views. A B0 trial on r19's database (run r21, ``runs/r21_entry_names.rst``)
routed and passed its disturbance report and project checks, but failed sign-off on the completion
paths with a script fault since fixed, so no B0 figure below is from it: each B0 figure is marked "to
be measured" and listed at the end. Run r21 also rebuilt A0 with another synthesis setting (new
placement, no final database yet); every A0 figure here stays r16's or r19's until a final database of
that build has its hand-off views.


Outline and pins
================

The outline is a rectangle with its origin at the lower left. Coordinates below are in um from that
corner. Pins are on the die edge: 0.084 by 0.024 um on M4 on the west and east edges, and 0.024 by
0.084 um on M5 on the north and south edges.

.. list-table:: Outline (r16 sign-off)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - A0
     - B0
   * - Die
     - 174.158 x 261.449 um, 45,533 um2
     - the same, since B0 is made on the A0 database
   * - Core
     - 170.1 x 257.04 um
     - the same
   * - Signal pins
     - 1,513
     - 1,513
   * - Layers used
     - signals M2 to M7, supply M1, M2 and M5 to M9
     - the same

.. list-table:: Pin map, A0 (r16 hand-off, pin table)
   :header-rows: 1
   :widths: 34 10 8 8 40

   * - Ports
     - Edge
     - Layer
     - Pins
     - Place along the edge
   * - ``rx_t*``, ``rx_rst_n``
     - west
     - M4
     - 644
     - y 2.700 to 260.652
   * - ``rx_clk``
     - west
     - M4
     - 1
     - y 130.716, the middle of the edge
   * - ``host_aw*``, ``host_w*``, ``host_b*``, ``core_rst_n``
     - east
     - M4
     - 671
     - y 10.956 to 172.908, lower 75% of the edge
   * - ``core_clk``
     - east
     - M4
     - 1
     - y 130.716, the middle of the edge
   * - ``cpl_data[127:0]``, ``cpl_valid``, ``cpl_ready``
     - south
     - M5
     - 130
     - x 107.340 to 140.364
   * - ``scan_en``, ``test_mode``, ``scan_in[31:0]``, ``scan_out[31:0]``
     - north
     - M5
     - 66
     - x 32.556 to 171.468

In B0 the completion stream (``cpl_data[127:0]``, ``cpl_valid``, ``cpl_ready``, 130 pins) moves from the
south edge to the upper quarter of the east edge, y 196.1 to 261.4, which A0 leaves free. Every other pin
stays where it is. The B0 places and layer of those 130 pins are to be measured.

Each pin's place is in the pin table and the pin DEF of each revision (see Views). Data outputs are
undefined while their valid is low, and the constant outputs (``host_awid``, ``host_awsize``,
``host_awburst``, ``host_awlen[7:6]``, ``host_awaddr[63:48]``, ``cpl_data[127:124]``) are driven by tie
cells.


Clocks
======

Each clock enters at the middle of its edge. The trees are built for at most 350 ps of insertion at SS.
The port budgets of both revisions count from the mean clock arrival at the block's registers, not from
the clock pin, so the chip should clock the logic on the other side of each interface to arrive at that
mean.

Insertion below is the late arrival at each register's clock pin (5% late derate), from the clock pin
driven by the assumed BUFx4 driver. The mean is taken midway between early and late arrival at each
register, as the port budgets use it. The macros' 28 clock pins are listed apart. B0 must not change the
tree, so its figures should equal A0's, but they are to be measured.

.. list-table:: Clock arrivals, func mode, A0 (r19 hand-off)
   :header-rows: 1
   :widths: 12 8 12 20 10 14 24

   * - Clock
     - Corner
     - Registers
     - Insertion, registers
     - Skew
     - Mean arrival
     - Macro clock pins
   * - ``core_clk``
     - SS
     - 13,194
     - 264.7 to 324.5 ps
     - 59.8 ps
     - 269.4 ps
     - 236.0 to 299.0 ps (20)
   * - ``core_clk``
     - TT
     - 13,194
     - 192.3 to 248.9 ps
     - 56.6 ps
     - 200.7 ps
     - 171.1 to 229.7 ps (20)
   * - ``core_clk``
     - FF
     - 13,194
     - 154.3 to 209.4 ps
     - 55.2 ps
     - 164.1 ps
     - 135.6 to 191.5 ps (20)
   * - ``rx_clk``
     - SS
     - 2,211
     - 194.1 to 219.8 ps
     - 25.7 ps
     - 187.8 ps
     - 145.1 to 173.2 ps (8)
   * - ``rx_clk``
     - TT
     - 2,211
     - 142.3 to 161.8 ps
     - 19.5 ps
     - 139.6 ps
     - 104.0 to 128.4 ps (8)
   * - ``rx_clk``
     - FF
     - 2,211
     - 114.9 to 134.0 ps
     - 19.1 ps
     - 114.5 ps
     - 82.6 to 104.5 ps (8)

The SS figures agree with the r19 clock report (project checks), and the means with the r19 sign-off
figures (``clock_arrival_*``); r16's figures for the same tree were within 3 ps of these. The macros are clocked a little ahead of the registers around them, on purpose
(*Pearlite-DTU specification*, section Clock trees).

The timing models carry the insertion from the clock pin itself, with no driver and no derate and with
the macros included, as their minimum and maximum clock tree paths (r16 hand-off): ``core_clk`` 184.7
to 288.4 ps at SS, 139.6 to 232.2 ps at TT and 114.0 to 202.4 ps at FF, ``rx_clk`` 144.9 to 184.8 ps,
112.6 to 144.8 ps and 94.3 to 125.7 ps.

.. list-table:: Port registers and clock pins (r16 sign-off)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - SS
     - TT
     - FF
   * - ``core_clk`` port registers, largest offset from the mean (limit 47.2 ps)
     - 20.8 ps
     - 20.3 ps
     - 20.6 ps
   * - ``rx_clk`` port registers, largest offset from the mean (limit 50.0 ps)
     - 10.1 ps
     - 8.6 ps
     - 8.6 ps
   * - Clock pin slew, worst register (limit 60 ps at TT)
     -
     - 48.4 ps
     -

In ``shift`` mode the tester drives both clock pins at 10 ns. The trees and arrivals are the same.


Resets
======

``rx_rst_n`` and ``core_rst_n`` are active low and asserted asynchronously. Inside, each passes through
its domain's reset synchronizer, so the chip may release them at any time. Both clocks must run while
their resets are applied. The minimum lengths are those of *Pearlite-DTU specification*, section Minimum
reset length.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - Notes
   * - ``rx_rst_n``
     - 4 ``rx_clk`` cycles, 4.000 ns
     - ``rx_tready`` falls at once. After release a flush runs, and ``rx_tready`` stays low until it
       has ended.
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles, 3.772 ns
     - ``host_awvalid``, ``host_wvalid``, ``host_bready``, ``cpl_valid`` and ``rx_tready`` fall at once.
       The host's AXI slave and the completion consumer must be reset with it.

The reset pins are timed only to the first flops of their synchronizers, with at most 900 ps from the
pin (r16 sign-off recovery slack at SS: +824 ps). What each reset clears and keeps, and what the
transport must send again, is in *Pearlite-DTU interface*, section Resets and the flush at the ports. In
functional mode ``scan_en`` and ``test_mode`` must be held at 0. With ``test_mode`` at 1 the reset pins
drive the resets directly.


Port budgets
============

A budget is the delay outside the block, after the mean clock arrival of the port's clock (see Clocks).
Every minimum is 0 ps, so for hold the chip must not change an input before that mean arrival, and must
not take an output as changed before it. The sign-off assumed a ``BUFx4_ASAP7_75t_R`` driving every input
and 4 fF on every output, with 28 ps (``core_clk``) and 30 ps (``rx_clk``) of setup uncertainty and 8 ps
of hold uncertainty.

.. list-table:: Port budgets, func mode
   :header-rows: 1
   :widths: 40 10 25 25

   * - Ports
     - Clock
     - A0
     - B0
   * - ``rx_tdata``, ``rx_tkeep``, ``rx_tuser``, ``rx_tlast``, ``rx_tvalid`` in
     - rx
     - 400 ps
     - 500 ps
   * - ``rx_tready`` out
     - rx
     - 400 ps
     - 500 ps
   * - ``host_awready``, ``host_wready``, ``host_bid``, ``host_bresp``, ``host_bvalid`` in
     - core
     - 424 ps
     - 424 ps
   * - ``host_aw*``, ``host_w*`` and ``host_bready`` out
     - core
     - 377 ps
     - 490 ps
   * - ``cpl_ready`` in
     - core
     - 424 ps
     - 424 ps
   * - ``cpl_data``, ``cpl_valid`` out
     - core
     - 424 ps
     - 424 ps
   * - ``scan_in[3:0]`` in, ``scan_out[3:0]`` out
     - rx
     - 377 ps
     - 377 ps
   * - ``scan_in[31:4]`` in, ``scan_out[31:4]`` out
     - core
     - 377 ps
     - 377 ps

In ``shift`` mode every port has 4,000 ps, 40% of the 10 ns period, in and out. On A0 the worst output
path has +174.4 ps of setup slack at SS (``cpl_valid``) and the worst output hold path +33.3 ps at FF
(``scan_out[29]``) (r16 sign-off).

A0's database under both sets of budgets (r19 port slack, func mode, worst of each group; full table in
``runs/r19/port_slack.txt``):

.. list-table:: A0 port slack under A0's and B0's budgets (r19 port slack)
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Group
     - setup SS, A0
     - setup SS, B0
     - hold FF, A0
     - hold FF, B0
   * - ``rx_t*`` inputs
     - +326.1 ps
     - +226.1 ps
     - +23.8 ps
     - +23.8 ps
   * - ``rx_tready`` out
     - +333.1 ps
     - +233.1 ps
     - +66.6 ps
     - +66.6 ps
   * - host inputs
     - +52.3 ps
     - +52.3 ps
     - +14.6 ps
     - +14.6 ps
   * - host outputs
     - +233.4 ps
     - +120.4 ps
     - +35.9 ps
     - +35.9 ps
   * - ``cpl_ready`` in
     - +30.0 ps
     - +30.0 ps
     - +15.1 ps
     - +15.1 ps
   * - ``cpl_data``, ``cpl_valid`` out
     - +144.0 ps
     - +144.0 ps
     - +55.0 ps
     - +55.0 ps

The least setup slack under either set is on ``cpl_ready`` (+30.0 ps at SS), the least hold slack on
the host inputs (+14.6 ps at FF); B0's budgets take 100 ps from the ingress stream and 113 ps from the
host write outputs. B0's own slack on B0's database is to be
measured.


Power grid and IR drop
======================

M8 and M9 carry only the supply. Their straps are 2.0 um wide, one every 8 um for each rail, VDD and VSS
alternating 4 um apart. The M9 straps are the block's supply pins in the abstract.

.. list-table:: M8 and M9 straps (r16 database)
   :header-rows: 1
   :widths: 10 14 10 33 33

   * - Layer
     - Direction
     - Rail
     - Strap centres
     - Extent
   * - M8
     - horizontal
     - VDD
     - 32, y = 8.16 to 256.16, every 8 um
     - x 4.868 to 169.052
   * - M8
     - horizontal
     - VSS
     - 32, y = 4.16 to 252.16, every 8 um
     - x 3.052 to 173.052
   * - M9
     - vertical
     - VDD
     - 21, x = 8.052 to 168.052, every 8 um
     - y 2.151 to 259.209
   * - M9
     - vertical
     - VSS
     - 22, x = 4.052 to 172.052, every 8 um
     - y 2.151 to 259.209

The IR figure assumes package bumps on a 40 um pitch for each rail, with 16 um pads, centred on the die
and with VSS offset from VDD by 20 um in both directions. Each pad feeds the M9 straps of its rail that
it covers, along the width of the pad. ``signoff/pearlite_dtu_bumps.toml`` lists the feed points, and
``make bumps`` writes it from the floorplan's grid.

.. list-table:: Feed points
   :header-rows: 1
   :widths: 10 12 39 39

   * - Rail
     - Bumps
     - Bump centres
     - Feed points
   * - VDD
     - 35
     - x = 7.079 + 40k (5 columns), y = 10.725 + 40k (7 rows)
     - 504, on the two VDD straps under each pad
   * - VSS
     - 24
     - x = 27.079 + 40k (4 columns), y = 30.725 + 40k (6 rows)
     - 384, on the two VSS straps under each pad

A chip that feeds the straps elsewhere, or more sparsely, must repeat the analysis.

.. list-table:: Static IR drop at SS, 0.63 V, workload power (r16 sign-off)
   :header-rows: 1
   :widths: 14 18 18 50

   * - Rail
     - Drop
     - Limit
     - Worst place
   * - VDD
     - 2.76%, 17.4 mV
     - 3%, 18.9 mV
     - ``u_contexts.g_macro[0].u_ram`` at (107.152, 41.568)
   * - VSS
     - 2.77%, 17.4 mV
     - 3%, 18.9 mV
     - ``u_contexts.g_macro[2].u_ram`` at (139.312, 40.8)

The drop is measured from the feed points down to the cells. The chip's drop from the package to the
feed points adds to it, so the chip's share of the total budget is what remains after these 17.4 mV.
B0's drop is to be measured.


Power
=====

Power is that of the testbench's sustained workload (``test=workload``, 5,075.5 ns, both clocks at their
functional periods) on the final netlist, with extracted parasitics, in func mode at SS (r16 sign-off).
Each macro carries its Liberty power plus the figure that the requirements give for it (2.0 mW for a
256x128 or 64x256 macro, 1.2 mW for a 128x64 and 0.5 mW for a 32x46), so the macro part is an estimate.

.. list-table:: Power of one block at the workload, SS (r16 sign-off)
   :header-rows: 1
   :widths: 50 50

   * - Part
     - Power
   * - Total
     - 135.7 mW (688.6 nJ over the run)
   * - Internal, switching, leakage
     - 99.2, 9.9 and 3.5 mW
   * - Macros (estimate)
     - 104.8 mW
   * - Clock network
     - 10.2 mW
   * - Registers
     - 15.1 mW
   * - Combinational logic
     - 5.6 mW

Two blocks take twice this. Power at TT and FF was not analysed. B0's power is to be measured.


Views
=====

``make handoff`` builds the views of A0 from the routed database into ``build/handoff/A0/``. It needs the
whole sign-off run of the same database (``make signoff``): it takes that run's parasitics and reports,
and fails if the run read another database. B0 is built the same way into ``build/handoff/B0/`` once its
database and sign-off run exist, with ``HANDOFF_LEVELS="A0 B0"`` and the ``HANDOFF_B0_*`` variables of
``flow/handoff.mk`` naming its database, GDS, sign-off folder, flow reports and mode SDCs. Nothing under
``build/handoff/`` is committed. ``views.txt`` in each folder lists every file with its size and SHA-256,
the database it came from and the sign-off verdict.

.. list-table:: Views of A0 (r16 hand-off)
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - Content
     - Size, count
   * - ``pearlite_dtu.odb``, ``pearlite_dtu.gds``
     - the routed database and GDS that sign-off read
     - 181 MB, 133 MB
   * - ``pearlite_dtu.lef``
     - abstract: M9 supply pins, M1 to M9 blocked over the whole outline
     - 240 kB, 1,513 signal and 2 supply pins
   * - ``liberty/pearlite_dtu_MODE_CORNER.lib``
     - timing models, func and shift mode at SS, TT and FF
     - 1.25 MB each; func 669 setup, 666 hold and 792 clock-to-output arcs, shift 666, 666 and 792
   * - ``pearlite_dtu.v``
     - netlist without fill, taps and decaps, without supplies
     - 11.6 MB, 94,462 instances
   * - ``pearlite_dtu.pg.v``
     - netlist with every cell and both supplies
     - 23.4 MB, 231,917 instances
   * - ``spef/pearlite_dtu_CORNER.spef``
     - sign-off's parasitics at SS, TT and FF (one set of RC rules, so the three are equal)
     - 165 MB each, 96,066 nets
   * - ``sdc/source/``
     - the committed mode SDCs
     - 3 files
   * - ``sdc/pearlite_dtu_MODE_CORNER.sdc``
     - each mode's SDC as read at that corner, with every port budget tied to its reference register
     - 650 to 657 kB each
   * - ``pearlite_dtu_pins.def``, ``pearlite_dtu_pins.csv``
     - pins only; the table gives port, edge, layer and centre
     - 229 kB, 1,556 pin shapes (43 of them M9 straps); 56 kB, 1,513 rows
   * - ``clocks.csv``
     - the clock arrivals of the Clocks section, each mode and corner
     -
   * - ``reports/signoff/``, ``reports/flow/``
     - the sign-off run's report and timing, power, IR, DRC and crossing reports; the flow's routing
       and ECO DRC reports (the latter with r16's 1,453 router violations)
     - 837 MB for the whole folder

The timing models are written with ``write_timing_model``, in one session for each mode and corner with
only that corner's Liberty loaded (the flow's WC, TC and BC lists for SS, TT and FF, with the macros'
typical views at each). Each reads the written SDC without ``set_driving_cell``, because the tool would
otherwise count the driver into every arc. The clocks are propagated, so each clock pin carries the
insertion delay as its minimum and maximum clock tree path. The models hold no on-chip-variation derate,
since the tool leaves derates out: the chip applies its own. In the kit's clock gate the falling arc
carries a condition that, once ``scan_en`` holds the gate open, disables the gate's other arc and leaves
every register behind it without a clock. The hand-off reads copies of the kit's sequential Liberty
without that condition, as sign-off does.

Each view is read back by the build: the abstract and every model (pins and arcs counted), the netlist
linked with each SPEF (no loaded net without parasitics), the pin DEF against the table, the physical
netlist linked with its supplies, and the GDS against the abstract's outline.
``scripts/handoff_selftest.sh`` damages copies of built views (a pin moved in the table, a pin missing
from the abstract, a model without clock-to-output arcs, a wrong outline) and expects each check to fail.

The abstract's M9 blockage covers the M9 supply pins too, as the tool writes it. A chip flow that lands
its bumps or its own grid on those straps may have to cut the blockage at the pins.

The committed SDCs take their port budgets from ``at_mean_arrival``, which the sign-off command supplies
(``/opt/signoff/sdc.tcl``). The written SDCs need no such helper. Their reference register was chosen at
the corner of the file.


Estimates
=========

- Every path to or from an SRAM macro: the macros have typical views only, read at every corner with a
  10% derate in sign-off and without derate in the timing models.
- The macros' power, and with it the total power and the IR drop.
- The same parasitics serve SS, TT and FF, since the kit has one set of extraction rules.


To be measured for B0
=====================

- The places and layer of the 130 completion pins on the east edge.
- Insertion, skew and mean arrival of both clocks at SS, TT and FF (expected equal to A0's).
- Setup and hold slack under the B0 budgets, and the port register offsets.
- Static IR drop on both rails and power at the workload.
- The B0 views and the verdict of its sign-off run.
