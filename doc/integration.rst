===============================
Pearlite-DTU integration notes
===============================

Pearlite-DTU is one flat hard block, ``pearlite_dtu``, in ASAP7. The NIC places two of them, one per
port. Each block has its own ``rx_clk`` (1.000 ns, from the transport layer) and ``core_clk`` (0.943 ns),
asynchronous to each other, its own two resets, and its supply on the M9 straps of its grid. Everything
the block does at its ports is specified in *Pearlite-DTU interface*. These notes give what the chip needs
to place, clock, constrain and supply it. The block comes in two revisions: A0, and B0, which moves the
completion pins and takes new port budgets. Release 1.0 (commit ``6637719``) delivers both.

Every figure names the run that gave it. All of them come from run r31, one ``make signoff
FLOW_THREADS=14 SIGNOFF_ARGS=--record`` of ``6637719`` in a clean clone with an empty build folder: A0
from synthesis through both ECO rounds to its GDS, then B0 as a script on A0's routed database. The run
is recorded in *Run r31: make signoff of 6637719, release 1.0's run*.

- *r31 sign-off* is A0's sign-off run in r31 (``signoff run signoff/pearlite_dtu.toml --record``) on
  A0's final database, and *r31 B0 sign-off* is B0's (``signoff run signoff/pearlite_dtu_b0.toml
  --record``) on B0's final database. Their figures are in ``runs/signoff.csv`` and excerpts in
  ``runs/r31/a0_signoff.txt`` and ``runs/r31/b0_signoff.txt``.
- *r31 project checks* are the project's seven checks of each level in the same run
  (``scripts/project_checks.sh A0`` and ``B0``), among them ``scripts/clock_report.tcl`` at SS and FF.
- *r31 hand-off* is the commands of ``make handoff HANDOFF_LEVELS="A0 B0"`` on the two final databases
  of r31, run in r31's clone after the run (without make, so that no stage could start again). Each
  ``views.txt`` names the database it read with the SHA-256 that its sign-off run read, and the verdict
  PASS. The hand-off measures the clocks at all three corners.
- *r31 port slack* is the commands of ``make port-slack`` and ``make port-slack-b0`` on the same
  databases (``runs/r31/port_slack.txt``, ``runs/r31/port_slack_b0.txt``).
- *r31 grid query* is the commands of ``make grid-straps`` (``scripts/grid_straps.tcl``) on both final
  databases (``runs/r31/grid_straps.txt``).

A0 passes sign-off: ``SIGNOFF PASS pearlite_dtu: 29 passed``. Setup is met with a worst slack of +10.4
ps at SS (``cpl_ready``) and hold with +8.2 ps at FF, in both modes at every corner. The ``rtl`` check
proves the final netlist's 15,424 registers, 791 outputs and 2,572 macro inputs equal to the RTL, with
``scan_en`` and ``test_mode`` at 0 (the scan outputs are not compared). All seven of the project's
checks pass. Five checks of the command do not apply to A0, each for the reason that it states:

- ``frozen``, because A0's configuration freezes nothing;
- ``antenna``, because the kit has no antenna rules;
- ``rebuilt`` and ``levels``, because no rebuilt view is listed and no macro is a hardened block;
- ``record``, because its 17 figures are written to ``runs/signoff.csv`` and not compared.

B0 passes sign-off: ``SIGNOFF PASS pearlite_dtu_b0: 30 passed``, with setup +15.5 ps at SS
(``cpl_ready``) and hold +8.6 ps at FF. Its ``frozen`` check holds A0's clock tree, logic, ports,
outline and every pin but the 130 completion pins; ``equiv`` proves B0's netlist equal to A0's
synthesized netlist and ``rtl`` to A0's RTL. Its seven project checks pass, and the disturbance report
passes: 227 instances added, 0 removed, 656 resized and 194 moved, 0.42% of A0's instances added or
moved (at most 4%), and no clock buffer, clock gate or clock leaf differs from A0.

The DRC deck ran on 98 of the die's 486 windows in both sign-offs; 80,056 (A0) and 80,506 (B0) markers
in rules that stock blocks also break were not judged.


Outline and pins
================

The outline is a rectangle with its origin at the lower left. Coordinates below are in um from that
corner. Pins are on the die edge: 0.084 by 0.024 um on M4 on the west and east edges, and 0.024 by
0.084 um on M5 on the north and south edges (r31 hand-off, pin DEF).

.. list-table:: Outline and layers (r31 sign-off, r31 B0 sign-off)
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
     - signals M2 to M7, supply M1 to M3 and M5 to M9
     - the same
   * - Placed cells, cell area
     - 93,164, 12,995 um2
     - 93,391, 13,049 um2

.. list-table:: Pin map, A0 and B0 (r31 hand-off, pin tables)
   :header-rows: 1
   :widths: 30 12 8 8 42

   * - Ports
     - Edge
     - Layer
     - Pins
     - Place along the edge
   * - ``rx_t*``, ``rx_rst_n``
     - west
     - M4
     - 644
     - y 9.324 to 260.652
   * - ``rx_clk``
     - west
     - M4
     - 1
     - y 130.716, the middle of the edge
   * - ``host_aw*``, ``host_w*``, ``host_b*``, ``core_rst_n``
     - east
     - M4
     - 671
     - y 11.052 to 172.620, lower 75% of the edge
   * - ``core_clk``
     - east
     - M4
     - 1
     - y 130.716, the middle of the edge
   * - ``cpl_data[127:0]``, ``cpl_valid``, ``cpl_ready``, A0
     - south
     - M5
     - 130
     - x 107.436 to 138.828
   * - ``cpl_data[127:0]``, ``cpl_valid``, ``cpl_ready``, B0
     - east
     - M4
     - 130
     - y 196.140 to 208.524, every 0.096 um, in the upper quarter of the edge that A0 leaves free
   * - ``scan_en``, ``test_mode``, ``scan_in[31:0]``, ``scan_out[31:0]``
     - north
     - M5
     - 66
     - x 26.988 to 171.372

The two pin tables were compared port by port: the 1,383 pins outside the completion stream have the
same edge, layer and centre in A0 and B0, and the hand-off's read-back found every pin of each table in
its pin DEF (A0: 645 west, 672 east, 130 south, 66 north; B0: 645 west, 802 east, none south, 66 north).
A0's highest east pin other than the completion stream is at y 172.620, so B0's completion pins stand
23.5 um above the host ports. The places are fixed: the flow places every A0 pin from a committed pin
table (``flow/pin_places.tcl``), and B0's script moves only the completion pins.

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
register, as the port budgets use it. The macros' 28 clock pins are listed apart.

.. list-table:: Clock arrivals, func mode (r31 hand-off)
   :header-rows: 1
   :widths: 11 7 12 18 9 11 16 16

   * - Clock
     - Corner
     - Registers
     - Insertion, registers, A0
     - Skew, A0
     - Mean arrival, A0 / B0
     - Macro clock pins, A0
     - Insertion, registers, B0
   * - ``core_clk``
     - SS
     - 13,189
     - 261.1 to 314.7 ps
     - 53.6 ps
     - 263.8 / 266.5 ps
     - 237.4 to 307.5 ps (20)
     - 264.8 to 317.4 ps
   * - ``core_clk``
     - TT
     - 13,189
     - 189.7 to 235.4 ps
     - 45.7 ps
     - 195.7 / 197.7 ps
     - 173.6 to 238.0 ps (20)
     - 194.3 to 237.5 ps
   * - ``core_clk``
     - FF
     - 13,189
     - 151.6 to 194.4 ps
     - 42.8 ps
     - 159.0 / 161.2 ps
     - 138.3 to 199.6 ps (20)
     - 156.1 to 197.6 ps
   * - ``rx_clk``
     - SS
     - 2,211
     - 187.3 to 227.2 ps
     - 39.9 ps
     - 187.6 / 188.0 ps
     - 145.7 to 163.0 ps (8)
     - 187.8 to 227.2 ps
   * - ``rx_clk``
     - TT
     - 2,211
     - 137.6 to 171.6 ps
     - 34.0 ps
     - 140.0 / 140.3 ps
     - 103.9 to 120.6 ps (8)
     - 138.1 to 172.0 ps
   * - ``rx_clk``
     - FF
     - 2,211
     - 111.6 to 146.1 ps
     - 34.5 ps
     - 115.1 / 115.5 ps
     - 82.0 to 98.0 ps (8)
     - 112.0 to 146.6 ps

The table is the r31 hand-off's ``clocks.csv`` of each level, whose shift-mode rows are the same. The SS
and FF figures agree with the r31 clock report (project checks of each level), and the means with the
sign-off figures (``clock_arrival_*``: A0 263.8, 195.7 and 159.0 ps on ``core_clk``; B0 266.5, 197.7
and 161.2 ps). The 13,189 and 2,211 registers are the 15,400 that the sign-off counts, and the insertion
at SS stays under the 350 ps cap in both revisions. B0's macro clock pins span 240.7 to 300.2 ps at SS,
176.2 to 231.0 ps at TT and 141.1 to 193.3 ps at FF on ``core_clk``, and 146.0 to 163.4, 104.2 to
120.9 and 82.2 to 98.2 ps on ``rx_clk``. The macros are clocked a little ahead of the registers around
them, on purpose (*Pearlite-DTU specification*, section Clock trees).

B0 keeps every clock buffer, clock gate and clock leaf of A0 (disturbance report and sign-off
``frozen``), but its ECO routes every signal net again from its guide, the clock nets among them. The
clock wires therefore differ a little, and B0's mean arrivals are 0.3 to 2.7 ps later than A0's, its
register insertion up to 4.6 ps later (``core_clk`` at TT). A chip that closed its interfaces on A0's
means should take B0's.

The clock report also gives port register offsets (A0: ``core_clk`` 28.0 ps at SS and 21.1 ps at FF,
``rx_clk`` -17.5 and 21.3 ps; B0: 28.1, 21.5, -17.5 and 21.4 ps). They are measured another way than
the sign-off's figures below and differ from them. The limits apply to the sign-off's figures, and both
sets are within them.

The timing models carry the insertion from the clock pin itself, with no driver and no derate and with
the macros included, as their minimum and maximum clock tree paths (r31 hand-off, func mode, the least
and greatest of the rise and fall values):

.. list-table:: Clock tree paths in the timing models, func mode (r31 hand-off)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock, corner
     - A0 minimum
     - A0 maximum
     - B0 minimum
     - B0 maximum
   * - ``core_clk``, SS
     - 187.5 ps
     - 273.3 ps
     - 191.4 ps
     - 277.1 ps
   * - ``core_clk``, TT
     - 143.1 ps
     - 222.7 ps
     - 146.6 ps
     - 219.3 ps
   * - ``core_clk``, FF
     - 117.3 ps
     - 194.7 ps
     - 120.6 ps
     - 189.4 ps
   * - ``rx_clk``, SS
     - 140.2 ps
     - 193.3 ps
     - 140.3 ps
     - 193.4 ps
   * - ``rx_clk``, TT
     - 108.5 ps
     - 158.7 ps
     - 108.8 ps
     - 159.0 ps
   * - ``rx_clk``, FF
     - 90.9 ps
     - 139.8 ps
     - 91.3 ps
     - 140.3 ps

The shift-mode models are within 0.2 ps of these.

.. list-table:: Port registers and clock pins (r31 sign-off, r31 B0 sign-off)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item, A0 / B0
     - SS
     - TT
     - FF
   * - ``core_clk`` port registers (962), largest offset from the mean (limit 47.2 ps)
     - 26.2 / 26.3 ps
     - 21.9 / 21.8 ps
     - 19.7 / 20.0 ps
   * - ``rx_clk`` port registers (631), largest offset from the mean (limit 50.0 ps)
     - 15.8 / 15.9 ps
     - 17.5 / 17.4 ps
     - 19.4 / 19.4 ps
   * - Clock pin slew, worst register (limit 60 ps at TT)
     -
     - 37.8 / 47.9 ps
     -

In ``shift`` mode the tester drives both clock pins at 10 ns. The trees and arrivals are the same.


Resets
======

``rx_rst_n`` and ``core_rst_n`` are active low and asserted asynchronously. Inside, each passes through
its domain's reset synchronizer, so the chip may release them at any time. Both clocks must run while
``core_rst_n`` is applied, and ``rx_clk`` while ``rx_rst_n`` is applied. Either clock may stop while
neither reset is applied. The minimum lengths are those of *Pearlite-DTU specification*, section Minimum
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
     - 4 ``core_clk`` cycles or 2 ``rx_clk`` cycles, whichever is longer; 3.772 ns at the rated clocks
     - ``host_awvalid``, ``host_wvalid``, ``host_bready``, ``cpl_valid`` and ``rx_tready`` fall at once.
       The host's AXI slave and the completion consumer must be reset with it.

The reset pins are timed only to the first flops of their synchronizers, with at most 900 ps from the
pin (recovery slack at SS from ``core_rst_n``: +836.5 ps on A0, r31 sign-off; +838.0 ps on B0, r31 B0
sign-off). What each reset clears and keeps, and what the transport must send again, is in
*Pearlite-DTU interface*, section Resets and the flush at the ports. In functional mode ``scan_en`` and
``test_mode`` must be held at 0. With ``test_mode`` at 1 the reset pins drive the resets directly.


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

In ``shift`` mode every port has 4,000 ps, 40% of the 10 ns period, in and out. In func mode the worst
output setup slack at SS is +204.7 ps on A0 and +105.4 ps on B0 (``cpl_valid`` in both, from the core reset
synchronizer), and the worst output hold slack at FF is +30.0 ps on both
(``host_wdata[175]``). In shift mode the worst output setup slack at SS is +5,663 ps on A0
(``scan_out[5]``) and +5,604 ps on B0 (``cpl_valid``) (r31 sign-off, r31 B0 sign-off).

The port paths by group, func mode, worst slack of each group: A0's database under A0's and under B0's
budgets, and B0's database under B0's (r31 port slack; the TT figures are in the two files):

.. list-table:: Port slack by group (r31 port slack)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Group
     - A0 setup SS, A0 budgets
     - A0 setup SS, B0 budgets
     - A0 hold FF, either
     - B0 setup SS
     - B0 hold FF
     - B0 setup FF
   * - ``rx_t*`` inputs
     - +296.6 ps
     - +196.6 ps
     - +24.6 ps
     - +196.4 ps
     - +23.3 ps
     - +348.3 ps
   * - ``rx_tready`` out
     - +337.5 ps
     - +237.5 ps
     - +52.9 ps
     - +234.1 ps
     - +53.4 ps
     - +349.4 ps
   * - host inputs
     - +20.8 ps
     - +20.8 ps
     - +27.8 ps
     - +45.9 ps
     - +27.7 ps
     - +231.7 ps
   * - host outputs
     - +249.5 ps
     - +136.5 ps
     - +30.0 ps
     - +135.7 ps
     - +30.0 ps
     - +256.5 ps
   * - ``cpl_ready`` in
     - +10.4 ps
     - +10.4 ps
     - +28.4 ps
     - +15.5 ps
     - +95.4 ps
     - +168.6 ps
   * - ``cpl_data``, ``cpl_valid`` out
     - +204.7 ps
     - +204.7 ps
     - +59.2 ps
     - +105.4 ps
     - +92.5 ps
     - +253.5 ps

A0 meets B0's budgets as well as its own: B0's budgets take 100 ps from the ingress stream and 113 ps
from the host write outputs, and those groups keep more than 135 ps at SS. The least setup slack in
either revision is on ``cpl_ready`` (+10.4 ps on A0, +15.5 ps on B0, also each sign-off's worst setup
path); on B0 it is the path from the east-edge pin along about 190 um of wire to the tracker's
registers. The least hold slack is on the ``rx_t*`` inputs at FF (+24.6 ps on A0, +23.3 ps on B0).


Power grid and IR drop
======================

M8 and M9 carry only the supply. Their straps are 2.0 um wide, one every 8 um for each rail, VDD and VSS
alternating 4 um apart. The M9 straps are the block's supply pins in the abstract. B0 keeps A0's grid:
the grid query gives the same straps on both databases.

.. list-table:: M8 and M9 straps (r31 grid query, A0 and B0)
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

The M9 rows agree with the supply pins of both r31 hand-off abstracts (21 VDD and 22 VSS straps, 2.0 um
wide, y 2.151 to 259.209). Both IR checks of r31 read the same 504 VDD and 384 VSS feed points.

A chip that feeds the straps elsewhere, or more sparsely, must repeat the analysis.

.. list-table:: Static IR drop at SS, 0.63 V, workload power (r31 sign-off, r31 B0 sign-off)
   :header-rows: 1
   :widths: 14 22 14 50

   * - Rail
     - Drop, A0 / B0
     - Limit
     - Worst place, both
   * - VDD
     - 2.78% / 2.78%, 17.5 mV
     - 3%, 18.9 mV
     - ``u_contexts.g_macro[0].u_ram`` at (107.152, 41.568)
   * - VSS
     - 2.77% / 2.77%, 17.4 mV
     - 3%, 18.9 mV
     - ``u_contexts.g_macro[2].u_ram`` at (139.312, 40.8)

The drop is measured from the feed points down to the cells. The chip's drop from the package to the
feed points adds to it, so the chip's share of the total budget is what remains after these 17.5 mV.
The analysis is static, with ideal supplies at the feed points.


Power
=====

Power is that of the testbench's sustained workload (``test=workload``, 5,075.5 ns, both clocks at their
functional periods) on the final netlist, with extracted parasitics, in func mode at SS. Each macro
carries its Liberty power plus the figure that the requirements give for it (2.0 mW for a 256x128 or
64x256 macro, 1.2 mW for a 128x64 and 0.5 mW for a 32x46), so the macro part is an estimate. The
activity comes from a simulation without cell delays, so glitch power is left out.

.. list-table:: Power of one block at the workload, SS (r31 sign-off, r31 B0 sign-off)
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - A0
     - B0
   * - Total
     - 135.4 mW (687.4 nJ over the run)
     - 135.5 mW (687.8 nJ)
   * - Internal, switching, leakage
     - 99.1, 9.8 and 3.4 mW
     - 99.0, 9.9 and 3.5 mW
   * - Macros (estimate)
     - 104.8 mW
     - 104.8 mW
   * - Clock network
     - 10.0 mW
     - 10.0 mW
   * - Registers
     - 15.0 mW
     - 15.0 mW
   * - Combinational logic
     - 5.6 mW
     - 5.7 mW

Two blocks take twice this. Power at TT and FF was not analysed.


Views
=====

``make handoff HANDOFF_LEVELS="A0 B0"`` builds the views of each level from its routed database into
``build/handoff/A0/`` and ``build/handoff/B0/`` (``HANDOFF_LEVELS`` is ``A0`` by default). It needs the
whole sign-off run of the same database (``make signoff``): it takes that run's parasitics and reports,
and fails if the run read another database. The ``HANDOFF_B0_*`` variables of ``flow/handoff.mk`` name
B0's database, GDS, sign-off folder, flow reports and mode SDCs. Nothing under ``build/handoff/`` is
committed. ``views.txt`` in each folder lists every file with its size and SHA-256, the database it came
from and the sign-off verdict; in the r31 hand-off, A0's names the database with SHA-256 ``c1d65cc2...``
and B0's ``e21873fe...``, both with the verdict PASS.

.. list-table:: Views of each level (r31 hand-off)
   :header-rows: 1
   :widths: 28 38 34

   * - File
     - Content
     - Size, count: A0; B0
   * - ``pearlite_dtu.odb``, ``pearlite_dtu.gds``
     - the routed database and GDS that sign-off read
     - 180 MB, 132 MB; 181 MB, 133 MB
   * - ``pearlite_dtu.lef``
     - abstract: M9 supply pins, M1 to M9 blocked over the whole outline
     - 240 kB; 241 kB; 1,513 signal and 2 supply pins each
   * - ``liberty/pearlite_dtu_MODE_CORNER.lib``
     - timing models, one for each mode (func, shift) and corner (SS, TT, FF), six files
     - 1.25 to 1.26 MB each; func 669 setup, 666 hold and 792 clock-to-output arcs, shift 666, 666 and
       792, and a minimum and maximum clock tree path on each clock pin, in both levels
   * - ``pearlite_dtu.v``
     - netlist without fill, taps and decaps, without supplies
     - 11.4 MB, 93,181 instances, 94,800 nets; 11.5 MB, 93,408 instances, 95,027 nets
   * - ``pearlite_dtu.pg.v``
     - netlist with every cell and both supplies
     - 23.2 MB, 230,231 instances; 23.3 MB, 230,624 instances
   * - ``spef/pearlite_dtu_CORNER.spef``
     - sign-off's parasitics, one file for each corner, SS, TT and FF (one set of RC rules, so the three
       files are identical)
     - 163 MB each; 164 MB each
   * - ``sdc/source/``
     - the committed mode SDCs (B0: B0's own)
     - 3 files each
   * - ``sdc/pearlite_dtu_MODE_CORNER.sdc``
     - each mode's SDC as read at that corner, with every port budget tied to its reference register
     - 648 to 656 kB; 651 to 658 kB
   * - ``pearlite_dtu_pins.def``, ``pearlite_dtu_pins.csv``
     - pins only; the table gives port, edge, layer and centre
     - 229 kB and 230 kB, 1,556 pin shapes each (43 of them M9 straps); 56 kB, 1,513 rows each
   * - ``clocks.csv``
     - the clock arrivals of the Clocks section, each mode and corner
     - 12 rows each
   * - ``reports/signoff/``, ``reports/flow/``
     - the sign-off run's report and timing, power, IR, DRC, crossing, coverage and mutant reports; the
       flow's routing and ECO DRC reports (A0: the main route's final report and those after its 5th,
       10th and 15th iterations, and the ECO's; B0: the route of every net in its script; every final
       report empty, 0 router violations)
     - 4.1 MB; 4.2 MB for the whole folder

The timing models are written with ``write_timing_model``, in a separate OpenROAD run for each mode and
corner with only that corner's Liberty loaded (the flow's WC, TC and BC lists for SS, TT and FF, with
the macros' typical views at each). Each reads the written SDC without ``set_driving_cell``, because the
tool would otherwise count the driver into every arc, so no driving cell sits on the clock pins either.
The clocks are propagated, so each clock pin carries the insertion delay as its minimum and maximum
clock tree path. The models hold no on-chip-variation derate, since the tool leaves derates out: the
chip applies its own. In the kit's clock gate the falling arc carries a condition that, once
``scan_en`` holds the gate open, disables the gate's other arc and leaves every register behind it
without a clock. The hand-off reads copies of the kit's sequential Liberty without that condition, as
sign-off does.

Each view is read back by the build: the abstract and every model (pins and arcs counted), the netlist
linked with each SPEF (no loaded net without parasitics; 1,040 drivers without a load, the same in both
levels), the pin DEF against the table, the physical netlist linked with its supplies, and the GDS
against the abstract's outline. In the r31 hand-off every one of these read-backs passed for both
levels. ``scripts/handoff_selftest.sh`` damages copies of built views (a pin moved in the table, a pin
missing from the abstract, a model without clock-to-output arcs, a wrong outline) and expects each check
to fail; ``make handoff`` does not run it. Run on both levels' r31 views after the hand-off, every
check failed on its damage and both runs ended ``SELFTEST PASS`` (``runs/r31/handoff.txt``).

The abstract's M9 blockage covers the M9 supply pins too, as the tool writes it. A chip flow that lands
its bumps or its own grid on those straps may have to cut the blockage at the pins.

The committed SDCs take their port budgets from ``at_mean_arrival``, which the sign-off command supplies
(``/opt/signoff/sdc.tcl``). The written SDCs need no such procedure. Their reference register was chosen at
the corner of the file.


Estimates
=========

- Every path to or from an SRAM macro: the macros have typical views only, read at every corner with a
  10% derate in sign-off and without derate in the timing models.
- The macros' power, and with it the total power and the IR drop.
- The same parasitics serve SS, TT and FF, since the kit has one set of extraction rules.
