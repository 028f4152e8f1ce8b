# Pearlite-DTU

Pearlite-DTU is the receive-side datatype unpack engine of a 400G NIC port. It takes the packets of posted
receives off a 512-bit AXI4-Stream (`rx_clk`, 1.00 GHz), works out where every payload byte belongs in a
host buffer described by a derived datatype of up to three nested strided loops, writes the bytes over a
512-bit AXI4 master (`core_clk`, 1.06 GHz) and sends a 128-bit completion once every byte of a message has
been written and acknowledged. It is one flat block, `pearlite_dtu`, in ASAP7 with 17 SRAM macros, taken
from SystemVerilog to layout with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout](doc/images/routed.png)

*The routed layout of run r11 (commit `7e305b8`), M2 to M7 with implants, M1 and fill hidden: the
snapshot and datatype macros along the north edge, the payload buffer's two columns on the west side,
the context macros in the south-east under the completion port region. The placed layout of r06 is in
`doc/images/placed.png`.*

## Targets

Sign-off figures come from the machine's `signoff` command on the routed database of run r11
(`runs/r11_first_full_pass.rst`), at SS (0.63 V, 100 C) and FF with extracted parasitics and 5%
derates; placement figures are the project's own timing after detailed placement and its repair. The
design is **not signed off**: every miss stands in `signoff/pending`.

| target | required | measured | run, commit |
|---|---|---|---|
| `core_clk` setup, placed | 0.943 ns, 28 ps uncertainty; WNS within 47 ps | -2.6 ps after the placement repair (-94.5 ps before it) | r11, `7e305b8` |
| `rx_clk` setup, placed | 1.000 ns, 30 ps uncertainty; WNS within 50 ps | +60.4 ps | r11, `7e305b8` |
| `shift` setup, placed | 10 ns, both clocks | +480.1 ps | r11, `7e305b8` |
| setup, sign-off | no negative slack, both modes, SS and FF | **-51.1 ps** at SS in func (131 endpoints, the decoder's inc3 add); shift and FF met | r11 sign-off `full2` |
| hold, sign-off | no negative slack, both modes and corners | **-4.1 ps** at FF (2 scan inputs); SS met | r11 sign-off `full2` |
| insertion delay | at most 350 ps at SS | **373.6 ps** on `core_clk` (registers 271.9 to 373.6 ps), 248.7 ps on `rx_clk` | r11, `scripts/clock_report.tcl` |
| port registers | within 5% of the period of the mean arrival | 45.2 ps of 47.2 (core), 19.2 of 50.0 (rx) at SS; the sign-off `clocks` check passed | r11 |
| routing | signals M2 to M7, no DRC marker | 0 violations after detailed routing; sign-off `routing` and `drc` (the kit's deck on the GDS) passed, LVS traced clean before the sweep; top signal layer M7 | r11 sign-off `full` |
| outline | 1.5 tall to 1 wide, 52% utilization | 1.501 to 1 (173.8 x 260.9 um), 51.3% at the floorplan | r11 |
| SLVT share | at most 28% of cells | 0% | r11 |
| static IR drop | at most 3% per rail, 40 um bumps | **8.9% on VSS, 8.1% on VDD** (55.8 mV), worst at a context macro; the specification's estimate was 17 mV | r11 sign-off `full3` |
| `bench_ingress_beats_per_kcycle` | at least 1,000 | 1,000 | sign-off `full2` |
| `bench_write_beats_per_kcycle` | at least 1,000 | 1,000 | sign-off `full2` |
| cells | planned 51,000 | 78,543 synthesized, 81,757 placed, `FF_ENGINES = 1` | r11 |
| scan chains | one clock each, about 600 flops at most | 32 chains, longest 544; shift simulation of all 32 passes on the final netlist | r11 |
| coverage | 90% of lines and branches | 99.8% of lines, 98.8% of branches | sign-off `coverage`, CI |
| mutants | 85% of 30, 70% of 20 in control logic | 93% (28) and 90% (18) | sign-off `mutants` |

SRAM timing comes from typical-only views with a 10% derate, so every memory path is an estimate.
The design is one flat level: flat timing across a hierarchy does not apply.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks that run on every change (also `.ci/run`); ends with `N passed, N failed` |
| `make synth`, `make floorplan`, `make global-place`, `make place` | flow stages into `build/flow/`; `place` includes the timing repair after detailed placement |
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | clock trees, global and detailed routing, the final report, the GDS |
| `make eco` | the timing ECO on the routed database, then the final report and GDS again; not yet run |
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

RTL freeze: the RTL in `rtl/` is frozen at commit `7e305b8`, the RTL of run r11. A later RTL change
needs a reason from a report, a review or a failing test, recorded with it in its commit and in
`runs/`.

Closed: the specification, interface and review table in `doc/`; the reference model and its cases;
the two protocol models (`make model`, outside CI); the whole RTL at full size with the 17 macros;
the self-checking testbench (twelve runs, all passing); both mode SDCs; the flow from synthesis to GDS
with scan replacement and stitching (again by clock leaf after the tree), floorplan, pins, region,
power grid, clock trees with the SRAMs on buffers of their own, routing and fill; coverage in CI; the
whole sign-off run on the routed database, both modes, slow and fast corners; `make signoff`.

Open, each in `signoff/pending` with its figure and cause:
- setup at SS misses by 51 ps (the decoder's 48-bit inc3 add, mapped as a carry chain) and hold at FF
  by 4 ps on two scan inputs; the ECO stage (`make eco`) is written but has not run;
- the core tree's insertion is 374 ps at SS against the 350 ps target, with 102 ps of register skew;
- ten pins over the slew limit at SS, and twelve scan ports reach logic without a port buffer after the
  chains were stitched again;
- static IR drop is 8.9% against 3%, worst at the south-east context macros, whose M4 supply bars reach
  the mesh only through their macro grid's M5 straps;
- on the final (rerouted) database the partial run `full3` passed equivalence, LVS, power and DRC, but
  the sweep's rerouting left 30 spacing markers beside the wide clock wires (the first run routed clean); gate
  simulation, the RTL comparison and the record check (`runs/signoff.csv`) have not been run on it;
- `make signoff` from a clean checkout has not been run end to end.

The routed database of r11 was swept once by `flow/scripts/route_sweep.tcl`, because its tree stage ran
before the sweep of dead buffers was part of it; a build from a clean checkout makes the sweep in the
tree stage instead, so its result is not byte for byte r11's.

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
