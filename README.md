# Pearlite-DTU

Pearlite-DTU is the receive-side datatype unpack engine of a 400G NIC port. It takes the packets of posted
receives off a 512-bit AXI4-Stream (`rx_clk`, 1.00 GHz), works out where every payload byte belongs in a
host buffer described by a derived datatype of up to three nested strided loops, writes the bytes over a
512-bit AXI4 master (`core_clk`, 1.06 GHz) and sends a 128-bit completion once every byte of a message has
been written and acknowledged. It is one flat block, `pearlite_dtu`, in ASAP7 with 17 SRAM macros, taken
from SystemVerilog to layout with OpenROAD-flow-scripts and the project's own Tcl hooks.

![A0 layout by unit](doc/images/layout_units.png)

*A0's final layout from run r19 (database of commit `011d562`'s ECO; placement as r16's): the 17 SRAM
macros outlined and named, standard cells coloured by unit, the completion port region dashed; routing,
filler and tap cells not drawn (`make unit-image`). The routed picture of r16 is
`doc/images/routed.png`, the placed picture of r06 `doc/images/placed.png`.*

## Targets

Sign-off figures come from the machine's `signoff` command on run r19's routed A0 database
(`runs/r19_closing_run.rst`; `runs/signoff.csv` from its recorded run), at SS (0.63 V, 100 C), TT and
FF with extracted parasitics and 5% derates. Flow figures are the flow's own timing at that stage.
**A0 is not signed off**: r19's sign-off run ends `SIGNOFF FAIL` on the `rtl` check alone. Run r21
(`runs/r21_entry_names.rst`, commit `c6d2fcc`) rebuilt A0 from a clean clone with synthesis that keeps
the tracker's registers named by entry (RTL unchanged): `rtl` passes on its floorplan netlist and on its
routed database before the ECO, but its ECO's routing did not converge (50 violations from the sixth
iteration on) and was stopped, so r21 has no final A0 database, GDS or whole sign-off run, and `make`
on this commit rebuilds r21's netlist, not r19's. **B0 is not signed off**: a B0 trial on r19's routed
database routed to 0 violations and passed its disturbance report and project checks, and its sign-off
failed setup and slew on the completion paths (cause found and fixed in the script, not routed again)
besides `rtl` and `record`. Figures below are r19's unless a row names r21.

| target | required | measured | run, commit |
|---|---|---|---|
| setup, sign-off | no negative slack, both modes, SS and FF | +16.0 ps at SS in func (`u_ingress.port_user[37]` to `header_length[6]`), +160.8 ps at TT, +226.4 ps at FF; shift +487.4 ps at SS | r19 sign-off, `592f699` |
| hold, sign-off | no negative slack, both modes and corners | +9.3 ps at SS, +9.4 ps at TT (`scan_in[8]` to `u_tracker.exhausted[19]/SI`), +4.8 ps at FF (`scan_in[19]` to `u_walker.piece[3]/SI`), both modes | r19 sign-off, `592f699` |
| RTL match of the final netlist | sign-off `rtl` | r19: **fails**, 100 of 15,160 registers and 8 snapshot macro enables reported as differing (the tracker's arrays widened by synthesis, see Status). r21: passes, 6 of 6 items, on the floorplan netlist and on the routed database before the ECO; not run on a final database | r19 sign-off, `592f699`; r21 `--only` runs, `c6d2fcc` |
| equivalence to synthesis | sign-off `equiv` | passes: 15,405 of 15,405 registers, 791 outputs and 2,572 macro inputs of the final netlist proved equal to the synthesized netlist | r19 sign-off, `592f699` |
| `core_clk` setup, placed | 0.943 ns, 28 ps uncertainty | +0.3 ps after the placement repair; -39.6 ps after global routing; -32.0 ps extracted before the ECO | r19, `870f3b9` |
| router's count | 0 after detailed routing and after every ECO round | 0 after detailed routing (30,566 in the first iteration); the ECO routed nothing (threshold swaps only) | r19, project check `router` |
| insertion delay | at most 350 ps at SS | 324.5 ps on `core_clk` at SS (registers 264.7 to 324.5 ps, skew 59.8 ps), 219.8 ps on `rx_clk` | r19, `scripts/clock_report.tcl` |
| port registers | within 5% of the period of the mean arrival | met at SS, TT and FF (port skew 19.3 ps against 47.2 ps on `core_clk`, 10.0 ps on `rx_clk`); clock slew 49.5 ps against 60 | r19 sign-off |
| A0 port paths under B0's budgets | B0: `rx_t*` 500 ps in and out, `host_*` outputs 490 ps | met at SS, TT and FF; under B0's: host outputs +120.4 ps and `rx_t*` inputs +226.1 ps of setup at SS; least setup +30.0 ps (`cpl_ready`), least hold +14.6 ps (host inputs, FF), under either set | r19, `make port-slack`, `runs/r19/port_slack.txt` |
| outline | fixed 174.158 x 261.449 um, at most 45,600 um2, 52% utilization | 45,533 um2, 1.501 to 1; 51.3% of the fixed core at the floorplan | r19 sign-off, project checks |
| SLVT share | at most 28% of cells | 1.0% (922 of 94,428 cells; from the ECO's threshold swaps) | r19, project checks |
| static IR drop | at most 3% per rail, 40 um bumps | 2.76% on VDD and 2.77% on VSS; macro power is Liberty's plus the given figures (estimate) | r19 sign-off |
| slew, capacitance, fanout | Liberty limits, slew 0.32 ns | met at every corner: worst slew 0.316 ns, worst load 15.9 fF of 23.0; fanout is not limited by Liberty or the SDC | r19 sign-off |
| routing, DRC, LVS | signals M2 to M7 | sign-off `routing` 0 violations, `drc` 0 on 98 of 486 windows (78,795 markers of rules that stock blocks break, not judged), LVS by tracing passes; router 0 | r19 sign-off |
| `bench_ingress_beats_per_kcycle`, `bench_write_beats_per_kcycle` | at least 1,000 each | 1,000 and 1,000 | r19 sign-off |
| cells | planned 51,000 | 79,767 synthesized (`FF_ENGINES = 1`); 94,428 placed at the end | r19 sign-off, project checks |
| power at the workload | (reported) | 135.6 mW at SS on the workload (leakage 3.5 mW, macros 104.8 mW) | r19 sign-off |
| scan chains | one clock each, about 600 flops at most | 32 chains, longest 544; shift simulation of all 32 passes on the final netlist | r19, project checks |
| coverage | 90% of lines and branches | 99.8% of lines, 98.8% of branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control logic | 100% of 30 and 95% (19 of 20) in control logic; the survivor is the decoder's `DT_CAPTURE` mutant, equivalent at the ports (the specification says why; a bench assertion shows the condition) | r19 sign-off |
| tree-stage hold buffers | cut at their cause (open) | 8,455, as in r16: not cut; 7,742 on r21's netlist (not a fix at the cause) | r19; r21 |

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
entry.

Release: none. Release 1.0 waits for A0 and B0 to pass sign-off, or for each miss to stand with
three well-founded attempts, and for a clean `make signoff` of the release commit.

Closed: the specification, interface and review table in `doc/`; the reference model and its cases;
the two protocol models (`make model`, outside CI); the whole RTL at full size with the 17 macros;
the self-checking testbench; both mode SDCs and B0's; the flow from synthesis to GDS with scan, the
fixed outline, pins, region, power grid, clock trees, routing, the ECO and fill; coverage in CI; the
flush bound (19.5 ns after a second reset) checked by the bench, which kills the `done_seen` mutant;
the B0 scripts, sign-off configuration, disturbance report (with its self-test in CI) and early B0
sign-off on every landing; the hand-off target and integration notes. In r19 the rebuild from a
clean clone repeated r16 stage by stage, detailed routing ended at 0 violations, and the ECO closed
setup (-32.0 ps extracted before it, +16.0 ps at sign-off) and hold (-0.1 ps before it, +4.8 ps at
sign-off) by threshold swaps alone: 922 cells to SLVT and 3,461 to RVT, no cell moved and no wire
changed.

Open (listed here; there is no `signoff/pending` file, as no sign-off run of this commit's final database exists to list a miss of):
- **Sign-off `rtl` on A0**: r19's synthesis took `u_tracker`'s per-message arrays, whose 32 entries
  are all read at once, for memories and widened each to two words of 16 entries, so that their
  flip-flops were named by half and flat bit (`length[0][0..319]`) where the check names them by entry:
  r19 fails `rtl`. Synthesis without implicit memories (`c6d2fcc`) keeps the RTL unchanged and the
  names by entry; on run r21's netlist `rtl` passes, 6 of 6 items, on the floorplan database and on the
  routed database before the ECO (`runs/r21_entry_names.rst`). It is closed only when a final database
  of this synthesis passes the whole sign-off.
- **A0 of this commit has no final database**: run r21 (clean clone of `c6d2fcc`, 14 threads) placed
  and routed to 0 router violations (7,742 tree-stage hold buffers; setup -22.2 ps and hold -3.6 ps
  before the ECO). The ECO's threshold swaps gave +16.3 ps of setup, but 23 slew and capacitance misses
  needed 7 new cells, and the incremental routing of their 711 nets went 1,624, 132, 84, 60, 52, 50,
  50, 50 violations in eight iterations of about seven minutes and was stopped. `0eb1957` limits that
  attempt to ten iterations and routes every net again from its guides where it fails (about 80
  minutes, as the main route); not run. Fifteen sign-off checks run on r21's database before the ECO
  (`--only`, `runs/r21/pre_eco_signoff.txt`): 13 pass, `rtl`, `equiv`, `routing`, `clocks`, `ir` and
  `power` among them; `slack` (setup -22.2 ps at SS on 11 endpoints, hold -0.8 ps at FF on one) and
  `electrical` (slew 0.334 ns at FF) fail, which is what the ECO repairs.
- **B0**: the B0 trial on r19's routed database (`runs/r21_entry_names.rst`) moved the 130 completion
  pins, routed every net again from the checkpoint's guides to 0 violations (1 h 32 min), and passed
  the disturbance report (70 cells added, 146 moved, 0.21% against the 4% cap, 0 clock tree
  differences; excerpt in `runs/r21/b0_trial_disturbance.txt`) and all seven project checks. Its
  sign-off passed 26 checks (`frozen`, `equiv`, `routing`, `drc`, `lvs`, `ir` among them) and failed
  `slack` (setup -26.3 ps at SS, `cpl_ready` to `u_tracker.state[1][1]`), `electrical` (slew 0.430 ns
  on completion port buffers), `rtl` (r19's netlist) and `record` (no recorded B0 run). The first two
  had one cause in `flow/scripts/b0.tcl`: the timer kept A0's delays for the moved nets after their new
  estimate; `e211d31` invalidates them (the script alone then reads -174.2 ps before its repair and
  +12.2 ps after it, with 93 cells added). Not routed or signed off since. No B0 hand-off views.
- **The closing run**: no run is one `make signoff` of one commit: r21's clone took in `31c5d95` (the
  ECO's access list named a cell of r19's netlist) and `e211d31` during the run, each changing only
  scripts after detailed routing.
- **ECO routing** where swaps cannot close a round has not yet converged on any placement when only
  the changed nets are routed (r19 trials, r21); routing every net from its guides converged in B0's
  trial.
- **Hold buffers of the tree stage**: 8,455 on r19 (about 9% of the cells), split by class in
  `runs/r17_r18_closure.rst`; 7,742 on r21's netlist; not cut at the cause.
- **The walker's setup loss after routing** (clock skew between level-2 branches of the register
  tree, `runs/r17_r18_closure.rst`) is recovered by SLVT swaps in the ECO (922 cells, 1.0% on r19),
  not fixed at its cause.
- The ECO times input-port budgets over three corners at once, and sign-off at each corner alone,
  which picks another reference register (r19: +8.0 ps in the ECO, -5.4 ps in sign-off before the
  port margin); the ECO's 25 ps margin on input-port paths covers it, measured on one run only.
- Hand-off views: `make handoff` built and read back A0's views from r19's final database; none from
  r21 (no final database) and none for B0. `doc/integration.rst` figures are r16's and r19's.
- Release 1.0 is not made.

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
