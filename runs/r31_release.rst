Run r31: ``make signoff`` of ``6637719``, release 1.0's run
============================================================

``make signoff FLOW_THREADS=14 SIGNOFF_ARGS=--record`` of ``6637719`` in a clean clone with an empty
build folder, started at 23:09 UTC on 2026-12-25, with no change to the clone during the run.
``6637719`` is ``c70a812`` (the scripts of run r30 with the closing ECO round of ``52dcf73`` and B0's
second SLVT swap pass of ``310da64``) with ``signoff/pending`` emptied.

A0 up to the ECO
----------------

Synthesis to the tree repeated runs r26 and r30 byte for byte (``1_2_yosys.v``, ``3_place.odb`` and
``4_cts.odb`` have r30's checksums), and the global-route log equals r30's but for its timings (-32.9
ps after its repair, 0 overflow); global routing was done at 23:44, 35 minutes after the start.
Detailed routing went 29,823, ... 0 violations and was done at 00:54.

A0's ECO
--------

The first round (``6_eco``) equals r30's line for line: r26's 246 SLVT and 2,711 RVT swaps and 6
added cells, +16.3 ps setup and +8.7 ps hold at its estimate. Its route of every net from the guides
went 29,841, 4,352, ... 2, 1, 0 violations (done at 02:22, 81 minutes).

The closing round (``6_eco2``, from ``52dcf73``) read the final extraction: setup +7.0 ps, hold
-0.0 ps, as r30's sign-off found. It made what the trial on r30's database made: 58 cells to SLVT (4
endpoints under 15 ps of setup), then 88 to RVT for hold (2 endpoints under 8 ps, 21 under 25 ps), none
undone for setup, ending at +10.7 ps setup and +8.2 ps hold at its estimate with no slew or
capacitance miss; no net was routed. The final report and the GDS followed at 02:28.

A0's sign-off
-------------

``runs/r31/a0_signoff.txt``: ``SIGNOFF PASS pearlite_dtu: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, record`` (``lock`` passes, ``goals`` and ``faults`` pass). Setup +10.4 ps at
SS in ``func`` (``cpl_ready`` to ``u_tracker.port_record[116]``), +126.0 ps at TT, +183.3 ps at FF;
``shift`` +525.4 ps at SS. Hold +29.9 ps at SS, +18.7 ps at TT, +8.2 ps at FF
(``u_engines.engine[0].unit.fetched[19]`` to ``u_engines.engine[0].unit.level[0].unit.base[19]``),
both modes; the SRAM pin that failed in r30 is no longer the worst. Worst slew 0.3187 ns at FF (limit
0.32), worst load 14.2 fF of 23.0; port skew 26.2 ps of 47.2 on ``core_clk`` and 15.8 ps of 50 on
``rx_clk`` at SS; IR drop 2.78% on VDD and 2.77% on VSS; routing 0 violations and 0 opens of 94,800
nets; ``drc`` passes; mutants 30 of 30 and 19 of 20 in control logic; coverage 99.82% of lines and
98.81% of branches; gate-level simulation of the 12 tests on the synthesized and final netlists from
four starts each; power 135.4 mW at SS on the workload. The run's figures went to ``runs/signoff.csv``
(``--record``). The sign-off ended at 02:42, 3 h 33 min after the start.

A0's seven project checks pass (``runs/r31/project_checks_a0.txt``): scan shift, four-state,
utilization (51.1% of the fixed core at the floorplan; die 45,533 um2 of at most 45,600), final
targets (SLVT 304 of 93,164 cells, 0.3%; longest chain 544 flops), the router's count (0 in
``5_route_drc.rpt`` and in ``6_eco_drc.rpt``; the closing round routed nothing), and the clocks at
both corners (``core_clk`` registers 261.1 to 314.7 ps at SS, skew 53.6 ps, port-register offset
28.0 ps of 47.2; ``rx_clk`` 187.3 to 227.2 ps).

B0 from r31's A0
----------------

B0's script (``flow/scripts/b0.tcl`` of ``6637719``) ran on r31's final A0 database as the trial of
``310da64`` on r30's had: -333.8 ps after the pin move, the repairs, 94 more SLVT swaps after the
repeated repairs, and an end at +12.7 ps setup and +10.1 ps hold at its estimate (227 cells added, 95
resized, 471 swapped to another threshold; 3,783 wires destroyed), from 02:47 to 02:56. The route of
every net from the guides went 30,309, ... 0 violations in 16 iterations (72 minutes). B0's ECO round
read +8.1 ps setup and +6.8 ps hold from the final extraction (4.6 ps under the script's estimate) and
closed by threshold swaps alone (16 cells to SLVT, 74 to RVT; +15.7 / +8.6 ps at its timing); no net
was routed, so no closing round followed.

B0's sign-off (``runs/r31/b0_signoff.txt``): ``SIGNOFF PASS pearlite_dtu_b0: 30 passed; not
applicable: antenna, rebuilt, levels, record``, with ``frozen``, ``equiv`` (against A0's synthesized
netlist) and ``rtl`` (against A0's RTL) passing. Setup +15.5 ps at SS (``cpl_ready`` to
``u_tracker.port_record[43]``), +116.9 ps at TT, +168.6 ps at FF; hold +29.3 ps at SS, +17.6 ps at
TT, +8.6 ps at FF. Worst slew 0.294 ns at SS (0.2814 ns at FF), worst load 14.2 fF; port skew 26.3
ps of 47.2 on ``core_clk`` and 15.9 ps of 50 on ``rx_clk`` at SS; IR drop 2.78% on VDD and 2.77% on
VSS; routing 0 violations and 0 opens of 95,027 nets; power 135.5 mW at SS on the workload. It ended
at 04:27.

B0's seven project checks pass (SLVT 832 of 93,391 cells, 0.9%; the router's count 0 in
``5_route_drc.rpt``, ``6_b0_drc.rpt`` and ``6_eco_drc.rpt``; ``core_clk`` registers 264.8 to 317.4 ps
at SS, port-register offset 28.1 ps), and the disturbance report passes: 227 instances added, 0
removed, 656 resized, 194 moved, 0.42% of A0's instances added or moved (at most 4%), 0 clock tree
differences (``runs/r31/b0_checks_disturbance.txt``).

The run ended at 04:34 UTC on 2026-12-26 with every step's status 0, 5 h 24 min after its start.
Both sign-offs' figures are in ``runs/signoff.csv`` from this run. ``6637719`` is release 1.0.

After the run, in the same clone and without make (so that no stage could start again), the
commands of ``make port-slack`` and ``make port-slack-b0`` timed the port paths of both final
databases, one corner and one SDC a session (``runs/r31/port_slack.txt``,
``runs/r31/port_slack_b0.txt``): A0 meets A0's and B0's budgets at SS, TT and FF (least setup +10.4
ps on ``cpl_ready``, least hold +24.6 ps on ``rx_t*`` inputs at FF; under B0's budgets the ingress
inputs keep +196.6 ps and the host outputs +136.5 ps at SS), and B0 meets its own (least setup +15.5
ps on the completion inputs at SS, least hold +23.3 ps on ``rx_t*`` inputs at FF). The commands of
``make unit-image`` drew ``doc/images/layout_units.png`` from A0's final database.

Hand-off
--------

After the run, in the same clone and again without make, the commands of ``make handoff
HANDOFF_LEVELS="A0 B0"`` (``scripts/handoff_views.sh``, 7 threads for each level, the two levels side by
side, 05:11 to 05:24 UTC on 2026-12-26) built the views of both final databases into
``build/handoff/A0/`` and ``build/handoff/B0/``. Each ``views.txt`` names the database that its
sign-off run read (A0 SHA-256 ``c1d65cc2...``, B0 ``e21873fe...``) and the verdict PASS, and every
read-back passed on both levels: GDS against the abstract's outline, physical netlist with its supplies
(230,231 and 230,624 instances), pin DEF against the table (1,513 pins; B0: 802 on the east edge, none
on the south), abstract (1,513 signal and 2 supply pins), the six timing models of each level (669
setup, 666 hold and 792 clock-to-output arcs in func mode, a minimum and maximum clock tree path on each
clock pin), the netlist with each SPEF (94,800 and 95,027 nets, no loaded net without parasitics).
``scripts/handoff_selftest.sh`` then damaged copies of each level's views (a moved pin, a missing pin, a
model without clock-to-output arcs, a wrong outline), each read-back failed on its damage, and both
ended ``SELFTEST PASS``. Excerpt: ``runs/r31/handoff.txt``.

The clock table of the hand-off (``clocks.csv``) shows B0's arrivals 0.3 to 2.7 ps (means) and up to
4.6 ps (register insertion, ``core_clk`` at TT) later than A0's, and B0's worst clock pin slew at TT is
47.9 ps against A0's 37.8 ps (sign-off ``clocks``; limit 60 ps). B0 holds every clock cell and clock
leaf (``frozen`` and the disturbance report), but its script routes every signal net again from its
guide (``flow/scripts/eco_route.tcl`` with ``ECO_ROUTE_ALL=1``), and the clock nets are signal nets
there, so their wires are routed again too. Keeping the clock nets' wires in B0's route was tried
afterwards (run r32, *Run r32: B0 with the clock nets' wires kept*) and did not converge.

``scripts/grid_straps.tcl`` read the M8 and M9 supply straps of both final databases: the same 32 + 32
M8 and 21 + 22 M9 straps, 2.0 um wide, every 8 um (``runs/r31/grid_straps.txt``); on a floorplan
database without a grid it fails (no net VDD). ``doc/integration.rst`` now takes every figure from this
run: the sign-offs, the project checks, the hand-off, the port slack files and the grid query.

A0 closure by class, as of this run
-----------------------------------

- Routing after the ECO: closed for the count (0 in the router's final count after detailed routing
  and after the first ECO round; the closing round routed nothing; project check ``router``); open
  for confinement: the ECO routes every net from its guides, since routing only the changed nets did
  not converge on r21's placement.
- Setup at SS: closed, +10.4 ps in ``func`` (``cpl_ready``), +525.4 ps in ``shift``. The loss after
  routing (skew between level-2 branches of the register tree) is recovered by threshold swaps (304
  SLVT cells, 0.3%), not removed at its cause.
- Port paths under B0's budgets: closed on A0's database at SS, TT and FF (``runs/r31/port_slack.txt``).
- Hold: closed, +8.2 ps at FF, input ports included. The tree stage's hold buffers (7,742, the same
  tree as r26) are split by cause on r26's tree and not cut; r30's 0.019 ps miss after the ECO's
  route is closed by the closing round, and the weak macro clock branch behind it is not rebuffered.
- Slew 0.3187 ns of 0.32, capacitance 14.2 of 23.0 fF, port-register skew 26.2 of 47.2 ps,
  insertion 314.7 of 350 ps at SS, IR drop 2.78% of 3%, SLVT 0.3% of 28%, signals on M2 to M7:
  closed.
- Tests: closed (flush bound checked; ``DT_CAPTURE`` equivalent at the ports with its bench
  assertion; coverage 99.82% / 98.81%).
- Picture and README: the picture is redrawn from this run's final database.
- Closing run: this run.
