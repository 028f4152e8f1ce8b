# Pearlite-DTU

Pearlite-DTU is the receive-side datatype unpack engine of a 400G NIC port. It takes the packets of posted
receives off a 512-bit AXI4-Stream (`rx_clk`, 1.00 GHz), works out where every payload byte belongs in a
host buffer described by a derived datatype of up to three nested strided loops, writes the bytes over a
512-bit AXI4 master (`core_clk`, 1.06 GHz) and sends a 128-bit completion once every byte of a message has
been written and acknowledged. It is one flat block, `pearlite_dtu`, in ASAP7 with 17 SRAM macros, taken
from SystemVerilog to layout with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout](doc/images/routed.png)

*The routed layout of run r16 (commit `9819440`, after the ECO), M2 to M7 with implants, M1 and fill
hidden: the snapshot and datatype macros along the north edge, the payload buffer's two columns on the
west side, the context macros in the south-east under the completion port region. The placed layout of
r06 is in `doc/images/placed.png`.*

## Targets

Sign-off figures come from the machine's `signoff` command (run `full` of r16, recorded in
`runs/signoff.csv`) on the routed database of run r16 (`runs/r14_r16_clean_rebuilds.rst`), made by
`make signoff` from a clean clone, at SS (0.63 V, 100 C), TT and FF with extracted parasitics and 5%
derates; placement figures are the project's own timing after detailed placement and its repair.
The design is **not signed off**: every miss stands in `signoff/pending`.

| target | required | measured | run, commit |
|---|---|---|---|
| `core_clk` setup, placed | 0.943 ns, 28 ps uncertainty; WNS within 47 ps | +0.3 ps after the placement repair | r16, `9819440` |
| setup, sign-off | no negative slack, both modes, SS and FF | **-37.9 ps** at SS in func (59 endpoints, the walker's increment paths); shift and FF met | r16 sign-off |
| hold, sign-off | no negative slack, both modes and corners | **-5.6 ps** at SS, -2.5 ps at TT, -2.3 ps at FF, on one to two scan-input paths in each mode | r16 sign-off |
| insertion delay | at most 350 ps at SS | 327.1 ps on `core_clk` (registers 265.8 to 327.1 ps, skew 61.3 ps), 220.2 ps on `rx_clk` | r16, `scripts/clock_report.tcl` |
| port registers | within 5% of the period of the mean arrival | met at every corner (sign-off `clocks`; port skew 20.8 ps) | r16 sign-off |
| routing | signals M2 to M7, no DRC marker | sign-off `routing`, `drc` (98 of 486 windows) and LVS pass; **the ECO's detailed routing ended with 1,453 violations in the router's own count** (736 shorts, most against VSS), see Status | r16 |
| outline | 1.5 tall to 1 wide, 52% utilization | 1.501 to 1 (174.2 x 261.5 um), 51.3% at the floorplan | r16 |
| SLVT share | at most 28% of cells | 0% (0 of 94,445) | r16 |
| static IR drop | at most 3% per rail, 40 um bumps | 2.76% on VDD and 2.77% on VSS (sign-off `ir`); macro power is Liberty's plus the given figures (estimate) | r16 sign-off |
| slew | 0.32 ns | met at every corner | r16 sign-off |
| `bench_ingress_beats_per_kcycle` | at least 1,000 | 1,000 | r16 sign-off |
| `bench_write_beats_per_kcycle` | at least 1,000 | 1,000 | r16 sign-off |
| cells | planned 51,000 | 79,767 synthesized, 94,445 placed at the end, `FF_ENGINES = 1` | r16 sign-off, project checks |
| scan chains | one clock each, about 600 flops at most | 32 chains, longest 544; shift simulation of all 32 passes on the final netlist | r16 |
| coverage | 90% of lines and branches | 99.8% of lines, 98.8% of branches | sign-off `coverage`, CI |
| mutants | 85% of 30, 70% of 20 in control logic | passed; the same two survivors as before, see Status | r16 sign-off |

SRAM timing comes from typical-only views with a 10% derate, so every memory path is an estimate.
The design is one flat level: flat timing across a hierarchy does not apply.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks that run on every change (also `.ci/run`); ends with `N passed, N failed` |
| `make synth`, `make floorplan`, `make global-place`, `make place` | flow stages into `build/flow/`; `place` includes the timing repair after detailed placement |
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | clock trees, global and detailed routing, the final report, the GDS |
| `make eco` | the ECO on the routed database (slew, setup and hold from the final extraction, local reroute), then the final report again; part of the chain to the GDS |
| `make signoff` | from a clean checkout: the level to GDS, the whole `signoff run`, then `scripts/project_checks.sh`; outside CI |
| `make project-checks` | the project's own checks on the final level: scan shift, four-state simulation, utilization and targets, clock insertion and skew at both corners |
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
| `signoff/` | sign-off configuration, the locked limits, the IR feed points and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the table of flow runs and a record of each run that decided something |

## Status

RTL freeze: the RTL in `rtl/` was frozen at commit `7e305b8`, the RTL of run r11. Two changes were
made after it, each with its reason from the sign-off setup report recorded in its commit and in
`runs/`: the decoder's second increment split between the check and sum cycles (`b3e7cd9`, from r11's
report), and the same increment from its carry-save form, one 2-operand add a cycle (`64a3970`, from
r13's report: -67.0 ps on `increment3_low`). A later RTL change needs a reason from a report, a review
or a failing test, recorded the same way.

Closed: the specification, interface and review table in `doc/`; the reference model and its cases;
the two protocol models (`make model`, outside CI); the whole RTL at full size with the 17 macros;
the self-checking testbench (twelve runs, all passing); both mode SDCs; the flow from synthesis to GDS
with scan replacement and stitching (again by clock leaf after the tree, behind the port buffers),
floorplan, pins, region, power grid with macro grids, clock trees with the SRAMs on buffers of their
own, routing, the ECO and fill; coverage in CI; `make signoff` from a clean clone to GDS and the whole
sign-off run in both modes, slow, typical and fast corners (r16: a clean clone of `123d298`,
fast-forwarded to `9819440` during detailed routing, before any stage that reads the changed files;
see its record), in which equivalence, crossings, gate simulation, power, IR drop, LVS, DRC, routing,
mutants and the project's checks (scan shift, four-state, utilization, targets, clocks at both
corners) pass.

Open, each timing miss in `signoff/pending` with its figure and cause (a run of slack, clocks and
electrical alone with this list, `pendcheck16`, read slack open and the other two passed):
- setup at SS misses by 37.9 ps on 59 endpoints of the walker's increment paths (r13: 67.0 ps on the
  decoder, now fixed by its carry-save form);
- hold misses by 2.3 to 5.6 ps on one or two scan-input paths a corner, rerouted by the ECO;
- the ECO's detailed routing rebuilt the whole routing, not only the freed nets, and stopped at its
  20-iteration limit with 1,453 violations in the router's count (736 shorts, 509 end-of-line
  keep-outs, 112 spacing; `6_eco_drc.rpt`). Sign-off's `routing`, its `drc` on 98 of 486 windows and
  LVS passed, so the command did not see them; they are not taken as clean here. The routed database
  before the ECO had none (r16, `5_route_drc.rpt`);
- the ECO's first detailed routing stopped on a pin without access point (DRT-1231); the scripted
  retry freed that cell's and its neighbours' nets and went on.

Mutants: of the three survivors of the first sign-off run (r11), the payload buffer's occupancy mutant is
killed by the buffer-fill pass of the stalls run. The flush mutant (`done_seen` held low) changes only
when `rx_tready` rises again after a second reset, which the specification bounds only as an
estimate, and the decoder mutant that captures the datatype lengths in every cycle is equivalent at
the ports, because the datatype memory's read data stays on the message's entry through the check.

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
