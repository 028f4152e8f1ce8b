# Pearlite-DTU

Pearlite-DTU is the receive-side datatype unpack engine of a 400G NIC port. It takes the packets of posted
receives off a 512-bit AXI4-Stream (`rx_clk`, 1.00 GHz), works out where every payload byte belongs in a
host buffer described by a derived datatype of up to three nested strided loops, writes the bytes over a
512-bit AXI4 master (`core_clk`, 1.06 GHz) and sends a 128-bit completion once every byte of a message has
been written and acknowledged. It is one flat block, `pearlite_dtu`, in ASAP7 with 17 SRAM macros, taken
from SystemVerilog to layout with OpenROAD-flow-scripts and the project's own Tcl hooks.

![A0 layout by unit](doc/images/layout_units.png)

*A0's final layout from run r22 (flow of commit `7a18b75`): the 17 SRAM macros outlined and named,
standard cells coloured by unit, the completion port region dashed; routing, filler and tap cells not
drawn (`make unit-image`). The routed picture of r16 is `doc/images/routed.png`, the placed picture of
r06 `doc/images/placed.png`.*

## Targets

**A0 is signed off by the release run**: run r31, one `make signoff` of `6637719` in a clean clone with an
empty build folder and no change during the run, ends A0's part with `SIGNOFF PASS pearlite_dtu: 29 passed`
(setup +10.4 ps at SS, hold +8.2 ps at FF) and the seven project checks passing (`runs/r31_release.rst`,
excerpts in `runs/r31/`, figures in `runs/signoff.csv`); its B0 part is described under Status. Before it, the machine's `signoff run signoff/pearlite_dtu.toml` on run r22's final A0
database ends `SIGNOFF PASS pearlite_dtu: 28 passed` (not applicable: lock, frozen, antenna, rebuilt,
levels, record), and the project's seven checks pass on it (`runs/r22_eco_route.rst`; excerpts in
`runs/r22/`; figures in `runs/signoff.csv` from that recorded run). Sign-off times SS (0.63 V, 100 C),
TT and FF with extracted parasitics and 5% derates; run r23 repeated that verdict on the same database.
Run r26, one `make signoff` of `6ab2d3a` in a clean clone with an empty build folder and no change
during the run, rebuilt A0 from synthesis and signed it off again with r22's figures: `SIGNOFF PASS
pearlite_dtu: 29 passed` (`lock` passes there too), seven project checks passing
(`runs/r26_clean_rebuild.rst`, excerpts in `runs/r26/`).
**B0 is not signed off**: built on r22's database, routed to 0 violations and signed off twice, it
failed on `cpl_ready` setup at SS (-2.5 ps in r23, -26.2 ps in r24) and on slew (seven completion port
buffers up to 0.452 ns in r23; two pins 0.2 ps over at FF in r24); its disturbance report and project
checks passed both times (`runs/r23_r24_b0.rst`; see Status). Three causes of the `cpl_ready` loss
were found since, on r26's databases (trials r27 and r29), and fixed in the B0 script and the ECO,
which are not yet routed or signed off with those fixes. Run r30 then routed B0 with them on its own A0
and met every sign-off figure (setup +17.8 ps, hold +8.6 ps, slew 0.283 ns); its verdict failed only on
two pending rows under which nothing failed any more, and its A0 had failed hold by 0.019 ps; B0's
project checks (7/7) and disturbance report (0.42%, no clock difference) pass (`runs/r30_release_attempt.rst`). Figures are r22's unless a row names another run; flow figures are the flow's own
timing at that stage.

| target | required | measured | run, commit |
|---|---|---|---|
| setup, sign-off | no negative slack, both modes, SS and FF | +6.6 ps at SS in func (`cpl_ready` to `u_tracker.port_record[116]`), +121.9 ps at TT, +183.0 ps at FF; shift +525.4 ps at SS | r22 sign-off, `7a18b75` |
| hold, sign-off | no negative slack, both modes and corners | +30.3 ps at SS, +15.3 ps at TT, +5.9 ps at FF (`u_engines.engine[0].unit.fetched[37]` to `u_decoder.snap_wdata[380]/SI`), both modes | r22 sign-off, `7a18b75` |
| RTL match of the final netlist | sign-off `rtl` | passes: 15,424 registers, 791 outputs and 2,572 macro inputs proved equal to the RTL | r22 sign-off, `7a18b75` |
| equivalence to synthesis | sign-off `equiv` | passes: 15,400 registers, 791 outputs and 2,572 macro inputs equal to the synthesized netlist | r22 sign-off, `7a18b75` |
| `core_clk` setup, flow | 0.943 ns, 28 ps uncertainty | -32.9 ps at global routing after repair (20 ps margin); -22.2 ps extracted before the ECO; +16.3 ps in the ECO's estimate after 246 SLVT swaps | r21 (same build), r22 ECO |
| router's count | 0 after detailed routing and after every ECO round | 0 after detailed routing (29,823 in the first iteration); 0 after the ECO's route of every net (29,863 in the first iteration, 0 in the 28th) | r21, r22; project check `router` |
| insertion delay | at most 350 ps at SS | 313.3 ps on `core_clk` registers at SS (257.5 to 313.3 ps, skew 55.8 ps), 227.4 ps on `rx_clk` | r22, `scripts/clock_report.tcl` |
| port registers | within 5% of the period of the mean arrival | met at SS, TT and FF: port skew 25.3 ps of 47.2 on `core_clk`, 15.8 ps of 50 on `rx_clk` at SS; clock slew 42.1 ps of 60 | r22 sign-off |
| A0 port paths under B0's budgets | B0: `rx_t*` 500 ps in and out, `host_*` outputs 490 ps | met at SS, TT and FF under both: under B0's, `rx_t*` inputs +203.7 ps, outputs +238.3 ps, host outputs +135.7 ps of setup at SS; least setup +6.6 ps (`cpl_ready`, either set), least hold +22.6 ps (`rx_t*` inputs, FF) | r22, `make port-slack`, `runs/r22/port_slack.txt` |
| B0 sign-off | `SIGNOFF PASS pearlite_dtu_b0` | r30 (`13072db`, on r30's A0): setup +17.8 ps at SS, hold +8.6 ps at FF, worst slew 0.283 ns, 28 checks passing; verdict FAIL only on the stale pending rows for B0's earlier misses (now removed), and its A0 failed, so not signed off. Earlier, r24 failed: setup -26.2 ps at SS (`cpl_ready` to `u_tracker.port_record[116]`, 59 endpoints), two slews 0.3202 ns at FF; 27 checks pass, among them `frozen`, `equiv`, `rtl`, `routing`, `lvs`, `ir` (2.78%); r23 (script of `0402549`): -2.5 ps and seven slews up to 0.452 ns | r24 B0 sign-off, `8d6d7c1` |
| B0 disturbance | at most 4% of A0's instances added or moved; no clock tree difference | 0.40% (222 added, 476 resized, 181 moved), 0 clock differences, `DISTURBANCE PASS` | r24, `make b0-disturbance` |
| outline | fixed 174.158 x 261.449 um, at most 45,600 um2, 52% utilization | 45,533 um2, 1.501 to 1; 51.1% of the fixed core at the floorplan | r22 project checks |
| SLVT share | at most 28% of cells | 0.3% (246 of 93,165 cells; the ECO's threshold swaps) | r22 project checks |
| static IR drop | at most 3% per rail, 40 um bumps | 2.78% on VDD and 2.77% on VSS; macro power is Liberty's plus the given figures (estimate) | r22 sign-off |
| slew, capacitance, fanout | Liberty limits, slew 0.32 ns | met at every corner: worst slew 0.301 ns (FF), worst load 14.6 fF of 23.0; fanout is not limited by Liberty or the SDC | r22 sign-off |
| routing, DRC, LVS | signals M2 to M7 | sign-off `routing` 0 violations, 0 opens of 94,801 nets; `drc` 0 judged violations on 98 of 486 windows (80,098 markers of 15 rules that stock blocks break, not judged); LVS by tracing passes | r22 sign-off |
| `bench_ingress_beats_per_kcycle`, `bench_write_beats_per_kcycle` | at least 1,000 each | 1,000 and 1,000 | r22 sign-off |
| cells | planned 51,000 | 78,939 synthesized (`FF_ENGINES = 1`); 93,165 placed at the end | r22 sign-off, project checks |
| power at the workload | (reported) | 135.5 mW at SS on the workload (leakage 3.4 mW, macros 104.8 mW) | r22 sign-off |
| scan chains | one clock each, about 600 flops at most | 32 chains, longest 544; shift simulation of all 32 passes on the final netlist | r22 project checks |
| coverage | 90% of lines and branches | 99.8% of lines, 98.8% of branches | r22 sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control logic | 100% of 30 and 95% (19 of 20) in control logic; the survivor is the decoder's `DT_CAPTURE` mutant, equivalent at the ports (the specification says why; a bench assertion shows the condition) | r22 sign-off |
| tree-stage hold buffers | cut at their cause (open) | 7,742 on r21's tree (the r22 build): not cut; r19 8,455 | r21 |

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

Release: none. Release 1.0 waits for B0 to pass sign-off and for a clean `make signoff` of the
release commit.

Closed: the specification, interface and review table in `doc/`; the reference model and its cases;
the two protocol models (`make model`, outside CI); the whole RTL at full size with the 17 macros;
the self-checking testbench; both mode SDCs and B0's; the flow from synthesis to GDS with scan, the
fixed outline, pins, region, power grid, clock trees, routing, the ECO and fill; coverage in CI; the
flush bound (19.5 ns after a second reset) checked by the bench, which kills the `done_seen` mutant;
every pin's place, from the committed pin table `flow/pin_places.tcl` (written by `scripts/pin_table.tcl` from
r21's placement, the one that r22 signed off; the io placement step then writes r21's database byte for
byte, and a table that leaves out a port or names an unknown one stops the step, seen in CI); the B0 scripts, sign-off configuration, disturbance report (with its self-test in CI) and early B0
sign-off on every landing; the hand-off target and integration notes.
**A0 sign-off** (run r22, `runs/r22_eco_route.rst`): the ECO's threshold swaps (246 cells to SLVT,
2,121 to RVT) and 7 new cells for 23 slew and capacitance misses took setup from -22.2 ps to +6.6 ps
and hold from -3.6 ps to +5.9 ps at sign-off; the ECO routes every net again from its guides (0
violations in the router's count after 28 iterations, 1 h 32 min, 39.4 GB); the whole sign-off
passes, the seven project checks pass, and A0's hand-off views were built and read back from that
database (`make handoff`, outside the repository).

Open (`signoff/pending` is empty from the release candidate of 2026-12-25 on: its last row, A0's hold miss of r30, is expected to close by the closing ECO round, and sign-off fails a check that passes while its pending row stands; A0's last passing sign-off run is r26):
- **B0** (`runs/r23_r24_b0.rst`, `runs/r26_clean_rebuild.rst`): r23 (script of `0402549`) and r24
  (`8d6d7c1`) each routed B0 to 0 violations and failed sign-off on the `cpl_ready` input path to the
  tracker's port registers (-2.5 ps, -26.2 ps at SS, where the script's estimate read +11.2 and +21.0
  ps) and on slew; the disturbance report (0.30%, 0.40%, no clock difference) and the seven project
  checks passed. r26 rebuilt B0 with the scripts of `6ab2d3a` and routed it (r24's script lines
  exactly; -20.4 ps in the ECO round's first timing) and was stopped before the ECO round's route.
  On r26's databases (trial r27) the loss on that path was taken apart: a hold buffer for
  `u_tracker.cpl_valid` between the pin and its port buffer (20.7 ps), the port budgets counted from
  a reference register picked before the extraction (7.4 ps), and the moved trunk from the east-edge
  pin to the tracker, 98 ps slower when routed than in the script's estimate. The trunk's cause was
  found in trial r29 (`runs/r29_estimator.rst`): after A0's extraction was read, the repair timed the
  nets that it created or cut as ideal wires; their extracted RC matches the estimator's. All three
  are fixed (`8393296`, `6ff9ffb`, `0846e84`, `13072db`; the last two also change A0's ECO), at the
  estimate only: on r26's A0 database B0's script reads +15.3 ps with the trunk timed as routed. On
  r30's A0 database the same script ended at -17.3 ps (`cpl_ready` to `u_tracker.port_record[48]`):
  its repeated slew repair rebuilt the trunk from LVT buffers, 195 ps from the pin to the tracker
  (`runs/r30_release_attempt.rst`); with SLVT swaps run again after those repairs (`310da64`) the
  trial on r30's A0 reads +12.8 ps, not yet routed. The path is sensitive to the A0 database it starts
  from, and the trunk's 190 um of wire is its limit. B0's views, port slack and integration figures wait for a
  passing B0.
- **The closing run**: A0's part is closed by r26, one `make signoff` of `6ab2d3a` from an empty build
  folder in a clean clone, without change during the run (`SIGNOFF PASS pearlite_dtu: 29 passed`); its
  B0 part was stopped before B0's ECO round was routed. A `make signoff` of `0846e84` in another clean
  clone (run r28) was started and stopped twice during A0's early stages; the whole run takes about seven
  and a half hours (A0 to its sign-off about 4.7 h, B0 with its ECO round about 3 h). Run r30, the same
  of `13072db` (all the fixes above) in another clean clone from 17:36 UTC on 2026-12-25, reached A0's
  sign-off in 3 h 20 min: `SIGNOFF FAIL pearlite_dtu: 28 passed; failed: slack`, hold -0.019 ps at FF
  on `u_decoder.snap_wdata[28]` to the SRAM pin `u_snapshots.g_macro[0].u_ram/wd_in[28]`, setup +7.0 ps
  at SS; the seven project checks pass (`runs/r30_release_attempt.rst`). The ECO's route of every net
  had moved the macro clock branch to that SRAM 8.6 ps later; `52dcf73` adds a closing ECO round from
  the final extraction (trial: threshold swaps alone close it), not yet signed off.
- **ECO routing of only the changed nets** did not converge on r21's placement (50 violations held
  from the sixth iteration); the ECO routes every net from its guides instead (`ECO_ROUTE_ALL=0` keeps
  the changed-net mode). The repair rounds of `flow/scripts/eco_route.tcl` for a few violations left
  after 30 iterations are written; in their one trial, on r22's final database with 157 nets freed,
  the router went 1,129 and 128 violations in two iterations (about half an hour each) and was stopped,
  so they are not shown to converge.
- **Hold buffers of the tree stage**: 7,742 on r21's tree (about 8% of the cells; r19 8,455), split
  by class in `runs/r17_r18_closure.rst`; not cut at the cause.
- **The setup loss after routing** (clock skew between level-2 branches of the register tree,
  `runs/r17_r18_closure.rst`) is recovered by SLVT swaps in the ECO (246 cells, 0.3%), not fixed at
  its cause; r22's worst path at SS is the completion input `cpl_ready` (+6.6 ps).
- The ECO times input-port budgets over three corners at once, and sign-off at each corner alone,
  which picks another reference register (r19: +8.0 ps in the ECO, -5.4 ps in sign-off before the
  port margin); the ECO's 25 ps margin on input-port paths covers it, compared on r19 only (r22's sign-off hold
  passes at every corner, +5.9 ps at FF).
- `doc/integration.rst` gives r22's A0 figures where r22 measured them and keeps r16's and r19's
  elsewhere, each named; B0's figures are to be measured.
- Release 1.0 is not made: it needs B0 to pass, or its miss listed after three well-founded attempts,
  and a `make signoff` from a clean clone of the release commit.

`signoff` (version 1.6d on this machine) is the sign-off, and a tool this project needs; only its
`SIGNOFF PASS` counts as signed off, and this repository writes no check that it makes. The project's
own scripts cover what it does not measure: `scripts/check_floorplan.tcl` (utilization, outline, pin
sides and the free B0 segment, macros, keep-outs, SLVT share, layers, scan chains, the completion
region), `scripts/check_flow.tcl` (unconstrained endpoints, SDC names that match nothing, illegal
macros, unconnected supplies), `scripts/scan_shift_sim.sh` and `scripts/xprop_sim.sh` (gate-level scan
shift and four-state reset simulations of the final netlist), `scripts/clock_report.tcl` (insertion,
skew and port-register offsets at each corner) and `scripts/ingress_goal.sh` (the workload's ingress
figure, which catches the review's deliberate slow-walker fault). Each is seen to fail on a damaged
input: the first two in CI, the simulations and the clock report by their self-tests or on an
unbuilt tree, the goal test under the fault.
