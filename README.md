# Pearlite-DTU

Pearlite-DTU is the receive-side datatype unpack engine of a 400G NIC port. It takes the packets of posted
receives off a 512-bit AXI4-Stream (`rx_clk`, 1.00 GHz), works out where every payload byte belongs in a
host buffer described by a derived datatype of up to three nested strided loops, writes the bytes over a
512-bit AXI4 master (`core_clk`, 1.06 GHz) and sends a 128-bit completion once every byte of a message has
been written and acknowledged. It is one flat block, `pearlite_dtu`, in ASAP7 with 17 SRAM macros, taken
from SystemVerilog to layout with OpenROAD-flow-scripts and the project's own Tcl hooks.

![A0 layout by unit](doc/images/layout_units.png)

*A0's final layout from run r31 (release commit `6637719`), drawn from that run's final database with the two commands of `make unit-image`: the 17 SRAM macros outlined and named,
standard cells coloured by unit, the completion port region dashed; routing, filler and tap cells not
drawn (`make unit-image`). The routed picture of r16 is `doc/images/routed.png`, the placed picture of
r06 `doc/images/placed.png`.*

## Targets

**Release 1.0 is commit `6637719`, and both revisions are signed off by its run**: run r31, one `make
signoff FLOW_THREADS=14 SIGNOFF_ARGS=--record` of `6637719` in a clean clone with an empty build folder
and no change during the run (23:09 UTC on 2026-12-25 to 04:34 on 2026-12-26), built A0 from synthesis,
then B0 from A0's routed database, and ended with every step passing (`runs/r31_release.rst`, excerpts
in `runs/r31/`, figures in `runs/signoff.csv` from that run):

- A0: `SIGNOFF PASS pearlite_dtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`;
  setup +10.4 ps at SS, hold +8.2 ps at FF; the seven project checks pass.
- B0: `SIGNOFF PASS pearlite_dtu_b0: 30 passed; not applicable: antenna, rebuilt, levels, record`
  (`frozen`, `equiv` and `rtl` against A0 pass); setup +15.5 ps at SS, hold +8.6 ps at FF; the seven
  project checks pass; the disturbance report passes (0.42% of A0's instances added or moved, no clock
  tree difference).

Sign-off times SS (0.63 V, 100 C), TT and FF with extracted parasitics and 5% derates. Earlier passes
of A0 alone (r22, r23 on r22's database, r26 from a clean clone of `6ab2d3a`) and B0's failed
sign-offs (r23, r24) are recorded in `runs/`. Each row below names the run that gave its figure; flow
figures are the flow's own timing at that stage. After the run, the hand-off views of both levels were
built from r31's final databases and read back (`runs/r31/handoff.txt`), and `doc/integration.rst` takes
every figure from r31.

| target | required | measured | run, commit |
|---|---|---|---|
| setup, sign-off | no negative slack, both modes, SS and FF | +10.4 ps at SS in func (`cpl_ready` to `u_tracker.port_record[116]`), +126.0 ps at TT, +183.3 ps at FF; shift +525.4 ps at SS | r31 sign-off, `6637719` |
| hold, sign-off | no negative slack, both modes and corners | +29.9 ps at SS, +18.7 ps at TT, +8.2 ps at FF (`u_engines.engine[0].unit.fetched[19]` to `u_engines.engine[0].unit.level[0].unit.base[19]`), both modes | r31 sign-off, `6637719` |
| RTL match of the final netlist | sign-off `rtl` | passes: 15,424 registers, 791 outputs and 2,572 macro inputs proved equal to the RTL | r31 sign-off, `6637719` |
| equivalence to synthesis | sign-off `equiv` | passes: 15,400 registers, 791 outputs and 2,572 macro inputs equal to the synthesized netlist | r31 sign-off, `6637719` |
| `core_clk` setup, flow | 0.943 ns, 28 ps uncertainty | -32.9 ps at global routing after repair (20 ps margin); +16.3 ps in the first ECO round's estimate after 246 SLVT swaps; +7.0 ps extracted after its route, +10.7 ps after the closing round's 58 SLVT swaps | r31 |
| router's count | 0 after detailed routing and after every ECO round | 0 after detailed routing (29,823 in the first iteration); 0 after the first ECO round's route of every net (29,841 in the first iteration); the closing round routed nothing | r31; project check `router` |
| insertion delay | at most 350 ps at SS | 314.7 ps on `core_clk` registers at SS (261.1 to 314.7 ps, skew 53.6 ps), 227.2 ps on `rx_clk` | r31, project check `clocks_slow` (`scripts/clock_report.tcl`) |
| port registers | within 5% of the period of the mean arrival | met at SS, TT and FF: port skew 26.2 ps of 47.2 on `core_clk`, 15.8 ps of 50 on `rx_clk` at SS; clock slew 37.8 ps of 60 | r31 sign-off |
| A0 port paths under B0's budgets | B0: `rx_t*` 500 ps in and out, `host_*` outputs 490 ps | met at SS, TT and FF under both: under B0's, `rx_t*` inputs +196.6 ps, outputs +237.5 ps, host outputs +136.5 ps of setup at SS; least setup +10.4 ps (`cpl_ready`, either set), least hold +24.6 ps (`rx_t*` inputs, FF) | r31, `make port-slack`'s commands, `runs/r31/port_slack.txt` |
| B0 port paths | B0's budgets on B0's database | met at SS, TT and FF: least setup +15.5 ps (`cpl_in`, SS), then +45.9 ps (host inputs); least hold +23.3 ps (`rx_t*` inputs, FF) | r31, `make port-slack-b0`'s commands, `runs/r31/port_slack_b0.txt` |
| B0 sign-off | `SIGNOFF PASS pearlite_dtu_b0` | passes: setup +15.5 ps at SS (`cpl_ready` to `u_tracker.port_record[43]`), +116.9 ps at TT, +168.6 ps at FF; hold +29.3 / +17.6 / +8.6 ps at SS / TT / FF; worst slew 0.294 ns; 30 checks pass, among them `frozen`, `equiv`, `rtl`, `routing`, `lvs`, `ir` (2.78%). Earlier: r24 failed at -26.2 ps on `cpl_ready` and on slew, r23 at -2.5 ps; r30 met every figure on an A0 that failed | r31 B0 sign-off, `6637719` |
| B0 disturbance | at most 4% of A0's instances added or moved; no clock tree difference | 0.42% (227 added, 0 removed, 656 resized, 194 moved), 0 clock differences, `DISTURBANCE PASS` | r31, `make b0-disturbance` |
| outline | fixed 174.158 x 261.449 um, at most 45,600 um2, 52% utilization | 45,533 um2, 1.501 to 1; 51.1% of the fixed core at the floorplan | r31 project checks |
| SLVT share | at most 28% of cells | 0.3% (304 of 93,164 cells; the ECO rounds' threshold swaps) | r31 project checks |
| static IR drop | at most 3% per rail, 40 um bumps | 2.78% on VDD and 2.77% on VSS; macro power is Liberty's plus the given figures (estimate) | r31 sign-off |
| slew, capacitance, fanout | Liberty limits, slew 0.32 ns | met at every corner: worst slew 0.3187 ns (FF), worst load 14.2 fF of 23.0; fanout is not limited by Liberty or the SDC | r31 sign-off |
| routing, DRC, LVS | signals M2 to M7 | sign-off `routing` 0 violations, 0 opens of 94,800 nets; `drc` 0 judged violations on 98 of 486 windows (80,056 markers of 15 rules that stock blocks break, not judged); LVS by tracing passes | r31 sign-off |
| `bench_ingress_beats_per_kcycle`, `bench_write_beats_per_kcycle` | at least 1,000 each | 1,000 and 1,000 | r31 sign-off |
| cells | planned 51,000 | 78,939 synthesized (`FF_ENGINES = 1`); 93,164 placed at the end | r31 sign-off, project checks |
| power at the workload | (reported) | 135.4 mW at SS on the workload | r31 sign-off |
| scan chains | one clock each, about 600 flops at most | 32 chains, longest 544; shift simulation of all 32 passes on the final netlist | r31 project checks |
| coverage | 90% of lines and branches | 99.8% of lines, 98.8% of branches | r31 sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control logic | 100% of 30 and 95% (19 of 20) in control logic; the survivor is the decoder's `DT_CAPTURE` mutant, equivalent at the ports (the specification says why; a bench assertion shows the condition) | r31 sign-off |
| hand-off views | A0 and B0, each read back | built for both levels from r31's final databases by `make handoff HANDOFF_LEVELS="A0 B0"`'s commands; every read-back passes (GDS, abstract, six timing models, netlists, SPEF, pin DEF) and `scripts/handoff_selftest.sh` ends `SELFTEST PASS` on both | r31 hand-off, `runs/r31/handoff.txt` |
| tree-stage hold buffers | cut at their cause (open) | 7,742 inserted by the tree stage (`4_1_cts.log`, the same count as r21's and r26's trees): not cut; r19 8,455 | r31 |

SRAM timing comes from typical-only views with a 10% derate, so every memory path is an estimate.
The design is one flat level: flat timing across a hierarchy does not apply.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks that run on every change (also `.ci/run`); ends with `N passed, N failed` |
| `make synth`, `make floorplan`, `make global-place`, `make place` | flow stages into `build/flow/`; `place` includes the timing repair after detailed placement |
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | clock trees, global and detailed routing, the final report, the GDS |
| `make eco` | the ECO on the routed database from the final extraction at SS, TT and FF: SLVT swaps on setup paths, RVT swaps on hold paths (input ports with a margin of their own); only where swaps do not close the round, new cells, placed with every other cell locked, and then every net routed again from its guides in a session of its own (`flow/scripts/eco_route.tcl`; `ECO_ROUTE_ALL=0` routes only the changed nets); then the final report again |
| `make signoff` | from a clean checkout: A0 to GDS, its `signoff run` (`signoff/pearlite_dtu.toml`) and project checks (`scripts/project_checks.sh A0`), then B0 from A0's routed database, its `signoff run` (`signoff/pearlite_dtu_b0.toml`), project checks (`B0`) and the disturbance report; the status of each step is printed at the end; outside CI |
| `make project-checks` | the project's own checks on A0: scan shift, four-state simulation, utilization, outline and targets, clock insertion and skew at both corners, SLVT share, the router's count |
| `make b0`, `make signoff-b0`, `make b0-disturbance` | the B0 revision (`flow/b0.mk`, `flow/scripts/b0.tcl`) into `build/flow/results/asap7/pearlite_dtu/b0/`, its sign-off, and the report of what B0 added, removed, resized and moved against A0 and of any clock tree difference (fails over 4% or on any clock difference) |
| `make port-slack` | A0's port paths by group under A0's and B0's func budgets at SS, TT and FF, into `build/reports/port_slack.txt` |
| `make port-slack-b0` | B0's port paths by group under B0's func budgets at SS, TT and FF on B0's final database, into `build/reports/port_slack_b0.txt` |
| `make handoff HANDOFF_LEVELS="A0 B0"` | the hand-off views of each level into `build/handoff/A0/` and `build/handoff/B0/`: database, GDS, LEF abstract, Liberty models at SS, TT and FF (one corner a session, no driving cell on the clock), netlists with and without physical cells, SPEF per corner, SDC per mode, pin DEF and pin table, sign-off reports; nothing of it is committed |
| `make grid-straps` | the M8 and M9 supply straps of A0's and B0's final databases (`scripts/grid_straps.tcl`), into `build/reports/grid_straps.txt` |
| `make unit-image` | `doc/images/layout_units.png`, the final A0 layout coloured by unit |
| `make bumps` | regenerates the IR feed points (`signoff/pearlite_dtu_bumps.toml`) from the floorplan's grid |
| `make bench` | every testbench run in Verilator, outside sign-off |
| `make model` | the two Murphi models of the context protocol (needs the `rumur` package) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make image`, `make routed-image` | the pictures in `doc/images/` |

Tools: Yosys with its built-in `read_slang`, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`, default
`/opt/orfs/flow`) with the ASAP7 platform, Verilator 5, Icarus Verilog, Python 3, and the machine's
`signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.
A stage reruns when the content of its inputs changes; `build/` may be a link to a cache folder.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the design, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | the project's behavioural models of the four SRAM macros and the clock-gate cell; `sim/gate/` the gate-level benches |
| `tb/` | the self-checking top-level testbench |
| `model/` | the transaction-level reference model, the case generator and the Murphi models |
| `tests/cases/` | test inputs and expected results, generated by `model/gen_cases.py` |
| `constraints/` | one SDC per mode (`func`, `shift`) and their shared part |
| `flow/` | flow settings (`config.mk` to placement, `backend.mk` after it) and hooks: scan, floorplan, macros, pins, power grid, clock trees, sweep and ECO |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits, the IR feed points and, where a sign-off miss stands, the pending list (`signoff/pending`) |
| `doc/` | specification, interface, design review |
| `runs/` | the table of flow runs and a record of each run that decided something |

## Status

RTL freeze: the RTL in `rtl/` was frozen at commit `7e305b8`, the RTL of run r11. Two changes were
made after it, each with its reason from the sign-off setup report recorded in its commit and in
`runs/`: the decoder's second increment split between the check and sum cycles (`b3e7cd9`, from r11's
report), and the same increment from its carry-save form, one 2-operand add a cycle (`64a3970`, from
r13's report: -67.0 ps on `increment3_low`). A later RTL change needs a reason from a report, a review
or a failing test, recorded the same way.

After r19 the tracker's per-message registers were packed (`7e8b4d2`, `79312da`, reason: r19's
`rtl` report) and taken back (`d000657`), since that build did not route (run r20). The RTL in `rtl/`
is r19's; from `c6d2fcc` synthesis reads it without implicit memory inference
(`SYNTH_SLANG_ARGS = --no-implicit-memories` in `flow/config.mk`), which keeps those registers named by
entry, so that sign-off `rtl` passes.

Release 1.0: commit `6637719`, tag `v1.0`. Run r31, its `make signoff` in a clean clone from an empty
build folder, passed every step: A0 and B0 sign-off (`SIGNOFF PASS`), both sets of project checks and
the disturbance report (`runs/r31_release.rst`). The hand-off views of both levels were then built from
r31's final databases and read back, and `doc/integration.rst` gives r31's figures for A0 and B0: pin
map, clock arrivals at SS, TT and FF, port slack by group, grid, IR drop, power and views. The port
slack reports, the hand-off excerpt and the grid query are in `runs/r31/`.

Closed: the specification, interface and review table in `doc/`; the reference model and its cases;
the two protocol models (`make model`, outside CI); the whole RTL at full size with the 17 macros;
the self-checking testbench; both mode SDCs and B0's; the flow from synthesis to GDS with scan, the
fixed outline, pins, region, power grid, clock trees, routing, the ECO and fill; coverage in CI; the
flush bound (19.5 ns after a second reset) checked by the bench, which kills the `done_seen` mutant;
every pin's place, from the committed pin table `flow/pin_places.tcl` (written by `scripts/pin_table.tcl` from
r21's placement, the one that r22 signed off; the io placement step then writes r21's database byte for
byte, and a table that leaves out a port or names an unknown one stops the step, seen in CI); the B0 scripts, sign-off configuration, disturbance report (with its self-test in CI) and early B0
sign-off on every landing; the hand-off target and integration notes.
**A0 and B0 sign-off** (run r31, `runs/r31_release.rst`, with A0's closure class by class): A0's first
ECO round (246 cells to SLVT, 2,711 to RVT, 6 new cells) and closing round (58 SLVT, 88 RVT) end at
+10.4 ps setup and +8.2 ps hold at sign-off; B0's script, route of every net and ECO round end at
+15.5 ps and +8.6 ps; both sign-offs and both sets of project checks pass, and the hand-off views of
both levels are built and read back. The first A0 pass was run r22 (`runs/r22_eco_route.rst`).

Open (`signoff/pending` is empty: no sign-off miss stands):
- **B0's history** (`runs/r23_r24_b0.rst`, `runs/r29_estimator.rst`, `runs/r30_release_attempt.rst`):
  r23 and r24 failed on the `cpl_ready` input path (-2.5 ps, -26.2 ps at SS) and on slew; the causes
  (a hold buffer between the pin and its port buffer, port budgets counted from a reference register
  picked before extraction, repaired nets timed as ideal wires after the SPEF was read, LVT buffers on
  the rebuilt trunk) were fixed in `8393296`, `6ff9ffb`, `0846e84`, `13072db` and `310da64`; r31's B0
  passes at +15.5 ps. The trunk from the east-edge pin to the tracker (about 190 um of wire) still
  sets B0's worst path; its margin depends on the A0 database B0 starts from.
- **The weak macro clock branch**: r30's A0 failed hold by 0.019 ps at FF on an SRAM data pin after
  the ECO's route of every net slowed the branch `clkbuf_macro_cluster_1` to `clkbuf_macro_9` by 8.6
  ps. The closing ECO round (`52dcf73`) recovers such moves by threshold swaps (r31: 58 SLVT, 88 RVT);
  the branch itself is not rebuffered at its cause (the tree stage's macro hookup in
  `flow/scripts/cts_post.tcl`), since that changes the tree and every stage after it.
- **ECO routing of only the changed nets** did not converge on r21's placement (50 violations held
  from the sixth iteration); the ECO routes every net from its guides instead (`ECO_ROUTE_ALL=0` keeps
  the changed-net mode). The repair rounds of `flow/scripts/eco_route.tcl` for a few violations left
  after 30 iterations are written; in their one trial, on r22's final database with 157 nets freed,
  the router went 1,129 and 128 violations in two iterations (about half an hour each) and was stopped,
  so they are not shown to converge.
- **Hold buffers of the tree stage**: 7,742 on r21's tree (about 8% of the cells; r19 8,455), split
  by class in `runs/r17_r18_closure.rst` and by cause on r26's tree (`runs/r26/hold_classes_summary.txt`:
  launch-capture skew explains nearly all); not cut at the cause (that changes the tree). r31's tree is r26's.
- **The setup loss after routing** (clock skew between level-2 branches of the register tree,
  `runs/r17_r18_closure.rst`) is recovered by SLVT swaps in the ECO (r31: 304 cells, 0.3%), not fixed
  at its cause; r31's worst path at SS is the completion input `cpl_ready` (+10.4 ps on A0).
- **B0 routes the clock nets again**: B0 keeps every clock cell and clock leaf of A0 (`frozen`, the
  disturbance report), but its route of every net routes the clock nets from their guides too, so
  B0's mean clock arrivals are 0.3 to 2.7 ps later than A0's and its worst clock pin slew at TT is
  47.9 ps against 37.8 (limit 60; r31 hand-off and sign-offs). Keeping the clock wires in B0's route
  was tried on r31's checkpoint (run r32, `runs/r32_b0_clock_wires.rst`): the router held 53
  violations from its fourth iteration and was stopped for lack of memory in its seventh, so it was not
  adopted.
- The ECO times input-port budgets over three corners at once, and sign-off at each corner alone,
  which picks another reference register (r19: +8.0 ps in the ECO, -5.4 ps in sign-off before the
  port margin); the ECO's 25 ps margin on input-port paths covers it, compared on r19 only (r31's sign-off hold
  passes at every corner, +8.2 ps at FF on A0; the least port hold slack is +23.3 ps, B0's `rx_t*` inputs at FF).

`signoff` (version 1.6d on this machine) is the sign-off, and a tool this project needs; only its
`SIGNOFF PASS` counts as signed off, and this repository writes no check that it makes. The project's
own scripts cover what it does not measure: `scripts/check_floorplan.tcl` (utilization, outline, pin
sides and the free B0 segment, macros, keep-outs, SLVT share, layers, scan chains, the completion
region), `scripts/check_flow.tcl` (unconstrained endpoints, SDC names that match nothing, illegal
macros, unconnected supplies), `scripts/scan_shift_sim.sh` and `scripts/xprop_sim.sh` (gate-level scan
shift and four-state reset simulations of the final netlist), `scripts/clock_report.tcl` (insertion,
skew and port-register offsets at each corner), `scripts/grid_straps.tcl` (the M8 and M9 supply
straps that the integration notes list) and `scripts/ingress_goal.sh` (the workload's ingress
figure, which catches the review's deliberate slow-walker fault). Each is seen to fail on a damaged
input: the first two and the strap query in CI, the simulations and the clock report by their self-tests or on an
unbuilt tree, the goal test under the fault.
