# Pearlite-DTU

Pearlite-DTU is the receive-side datatype unpack engine of a 400G NIC port. It takes the packets of posted
receives off a 512-bit AXI4-Stream (`rx_clk`, 1.00 GHz), works out where every payload byte belongs in a
host buffer described by a derived datatype of up to three nested strided loops, writes the bytes over a
512-bit AXI4 master (`core_clk`, 1.06 GHz) and sends a 128-bit completion once every byte of a message has
been written and acknowledged. It is one flat block, `pearlite_dtu`, in ASAP7 with 17 SRAM macros, taken
from SystemVerilog to layout with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout](doc/images/routed.png)

*The routed layout of run r13 (commit `b3e7cd9`), M2 to M7 with implants, M1 and fill hidden: the
snapshot and datatype macros along the north edge, the payload buffer's two columns on the west side,
the context macros in the south-east under the completion port region. The placed layout of r06 is in
`doc/images/placed.png`.*

## Targets

Sign-off figures come from the machine's `signoff` command (run `full5`) on the routed database of run
r13 (`runs/r13_routed_signoff.rst`), at SS (0.63 V, 100 C) and FF with extracted parasitics and 5%
derates; placement figures are the project's own timing after detailed placement and its repair. The
design is **not signed off**: every miss stands in `signoff/pending`.

| target | required | measured | run, commit |
|---|---|---|---|
| `core_clk` setup, placed | 0.943 ns, 28 ps uncertainty; WNS within 47 ps | +4.5 ps after the placement repair | r13, `b3e7cd9` |
| setup, sign-off | no negative slack, both modes, SS and FF | **-67.0 ps** at SS in func (15 endpoints, all the decoder's `increment3_low`); shift and FF met | r13 sign-off `full5` |
| hold, sign-off | no negative slack, both modes and corners | **-11.6 ps** at FF (5 endpoints: `cpl_ready` and three tracker paths); SS met | r13 sign-off `full5` |
| insertion delay | at most 350 ps at SS | **363.4 ps** on `core_clk` (registers 259.8 to 363.4 ps), 244.2 ps on `rx_clk` | r13, `scripts/clock_report.tcl` |
| port registers | within 5% of the period of the mean arrival | **59.3 ps** of 47.2 on 6 of 962 `core_clk` port registers; `rx_clk` 27.2 of 50.0 | r13 sign-off `full5`, `clocks` |
| routing | signals M2 to M7, no DRC marker | 0 violations after detailed routing; sign-off `routing` found no marker, LVS passed; top signal layer M7 | r13 sign-off `full5` |
| outline | 1.5 tall to 1 wide, 52% utilization | 1.501 to 1 (174.2 x 261.5 um), 51.3% at the floorplan | r13 |
| SLVT share | at most 28% of cells | 0% | r13 |
| static IR drop | at most 3% per rail, 40 um bumps | 2.77% on VSS, 2.78% on VDD (17.5 mV), worst at a context macro; macro power is Liberty's plus the given figures (estimate) | r13 sign-off `full5` |
| slew | 0.32 ns | **0.322 ns** on 12 pins at FF; SS met | r13 sign-off `full5` |
| `bench_ingress_beats_per_kcycle` | at least 1,000 | 1,000 | r13 sign-off `full5` |
| `bench_write_beats_per_kcycle` | at least 1,000 | 1,000 | r13 sign-off `full5` |
| cells | planned 51,000 | 79,876 synthesized, 93,451 after the tree (5,695 hold buffers), `FF_ENGINES = 1` | r13 sign-off `full5`, flow log |
| scan chains | one clock each, about 600 flops at most | 32 chains, longest 544; shift simulation of all 32 passes on the final netlist | r13 |
| coverage | 90% of lines and branches | 99.8% of lines, 98.8% of branches | sign-off `coverage`, CI |
| mutants | 85% of 30, 70% of 20 in control logic | 96.7% (29 of 30) and 95% (19 of 20); two survivors, see Status | r13 sign-off `full5` |

SRAM timing comes from typical-only views with a 10% derate, so every memory path is an estimate.
The design is one flat level: flat timing across a hierarchy does not apply.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks that run on every change (also `.ci/run`); ends with `N passed, N failed` |
| `make synth`, `make floorplan`, `make global-place`, `make place` | flow stages into `build/flow/`; `place` includes the timing repair after detailed placement |
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | clock trees, global and detailed routing, the final report, the GDS |
| `make eco` | the timing ECO on the routed database, then the final report and GDS again; tried once, its detailed routing did not finish (see Status) |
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

RTL freeze: the RTL in `rtl/` was frozen at commit `7e305b8`, the RTL of run r11. One change was made
after it, with its reason from the sign-off setup report recorded in `b3e7cd9` and in `runs/`: the
decoder's second increment is split between the check and sum cycles. A later RTL change needs a
reason from a report, a review or a failing test, recorded the same way.

Closed: the specification, interface and review table in `doc/`; the reference model and its cases;
the two protocol models (`make model`, outside CI); the whole RTL at full size with the 17 macros;
the self-checking testbench (twelve runs, all passing); both mode SDCs; the flow from synthesis to GDS
with scan replacement and stitching (again by clock leaf after the tree, behind the port buffers),
floorplan, pins, region, power grid with macro grids, clock trees with the SRAMs on buffers of their
own, routing and fill; coverage in CI; the whole sign-off run on the routed database of r13, both
modes, slow and fast corners (`full5`, recorded in `runs/signoff.csv`), in which equivalence,
crossings, gate simulation, power, IR drop, LVS and routing pass.

Open, each in `signoff/pending` with its figure and cause:
- setup at SS misses by 67 ps on the decoder's `increment3_low` (a three-operand add in the check
  cycle, mapped as two adds in a row); its carry-save form stopped the global router (GRT-0229, an
  edge usage below zero at the rx clock root) and was taken back;
- hold at FF misses by up to 12 ps on five endpoints (`cpl_ready` and tracker paths);
- the core tree's insertion is 363 ps at SS against 350 ps, and its register skew of 104 ps puts six
  port registers 59 ps from the mean arrival against 47 ps;
- twelve pins at 0.322 ns against the 0.32 ns slew limit at FF;
- the ECO stage (`make eco`) repairs from a fresh global route, but its detailed routing on the routed
  database did not get past pin access in 25 minutes on r11's database and was stopped, so it is not
  part of the chain that `make signoff` builds;
- `make signoff` has not been run from a clean checkout end to end: r13 was built from empty work and
  stamp folders in the working tree by the same targets, and a clean clone's rebuild of the carry-save
  form stopped in global routing.

Mutants: of the three survivors of the first sign-off run, the payload buffer's occupancy mutant is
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
