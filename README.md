# Pearlite-DTU

Pearlite-DTU is the receive-side datatype unpack engine of a 400G NIC port. It takes the packets of posted
receives off a 512-bit AXI4-Stream (`rx_clk`, 1.00 GHz), works out where every payload byte belongs in a
host buffer described by a derived datatype of up to three nested strided loops, writes the bytes over a
512-bit AXI4 master (`core_clk`, 1.06 GHz) and sends a 128-bit completion once every byte of a message has
been written and acknowledged. It is one flat block, `pearlite_dtu`, in ASAP7 with 17 SRAM macros, taken
from SystemVerilog to layout with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed layout](doc/images/placed.png)

*The placed layout of run r06 (commit `1b4d188`): snapshot and datatype macros along the north edge,
the payload buffer's two columns on the west side, the context macros in the south-east and the
completion port region above them; M8 and M9 are hidden.*

## Targets

Figures are at SS (0.63 V, 100 C) with 5% derates, after detailed placement with estimated
parasitics, from the run and commit named; `runs/runs.rst` has every run. Nothing has been routed
yet, so no figure here is a sign-off figure, and the design is **not signed off**.

| target | required | measured | run, commit |
|---|---|---|---|
| `core_clk` setup | 0.943 ns, 28 ps uncertainty; placed WNS within 47 ps | -80.5 ps (TNS -13.9 ns) | r06, `1b4d188` |
| `rx_clk` setup | 1.000 ns, 30 ps uncertainty; placed WNS within 50 ps | +91.0 ps | r06, `1b4d188` |
| `shift` mode setup | 10 ns, both clocks | +483.4 ps | r06, `1b4d188` |
| hold | 8 ps uncertainty, also at FF | +12.4 ps at SS only; FF not run | r06, `1b4d188` |
| insertion delay | at most 350 ps | no clock tree yet | - |
| port budgets (A0) | ingress 400/400, host 424 in / 377 out, completions 424 ps | in the SDC; timed only with ideal clocks | - |
| outline | 1.5 tall to 1 wide, 52% utilization | 1.501 to 1 (172.8 x 259.4 um), 51.1% at the floorplan | r06, `1b4d188` |
| SLVT share | at most 28% of cells | 0% (LVT flops and logic) | r06, `1b4d188` |
| layers | signals M1 to M7, M8 and M9 power | top signal layer M7, mesh on M8/M9 (placed check) | r06, `1b4d188` |
| static IR drop | at most 3% per rail | not run; about 17 mV of 18.9 mV estimated in the specification | estimate |
| `bench_ingress_beats_per_kcycle` | at least 1,000 | 1,000 | bench, `e3642ff` |
| `bench_write_beats_per_kcycle` | at least 1,000 | 1,000 | bench, `e3642ff` |
| cells | planned 51,000 | 72,611 synthesized, 75,391 placed, `FF_ENGINES = 1` | r06, `1b4d188` |
| scan chains | one clock each, about 600 flops at most | 32 chains, longest 543 | r06, `1b4d188` |
| mutants | 85% of 30, 70% of 20 in control logic | 93% (28) and 90% (18) | signoff `--only mutants`, `e3642ff` |

SRAM timing comes from typical-only views with a 10% derate, so every memory path is an estimate.
The design is one flat level: flat timing across a hierarchy does not apply.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks that run on every change (also `.ci/run`); ends with `N passed, N failed` |
| `make synth`, `make floorplan`, `make global-place`, `make place` | flow stages into `build/flow/`; `place` includes the timing repair after detailed placement |
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | clock trees, global and detailed routing, the final report with the timing ECO, the GDS |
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
| `sim/` | the project's behavioural models of the four SRAM macros and the clock-gate cell |
| `tb/` | the self-checking top-level testbench |
| `model/` | the transaction-level reference model, the case generator and the Murphi models |
| `tests/cases/` | test inputs and expected results, generated by `model/gen_cases.py` |
| `constraints/` | one SDC per mode (`func`, `shift`) and their shared part |
| `flow/` | flow settings and hooks: scan, floorplan, macros, pins, power grid |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the table of flow runs and a record of each run that decided something |

## Status

Closed: the specification, interface and review table in `doc/`; the reference model and its cases;
the two protocol models (`make model`, outside CI); the whole RTL at full size with the 17 macros;
the self-checking testbench (twelve runs, all passing); both mode SDCs; the flow through detailed
placement with scan replacement and stitching, floorplan, pins, region and power grid; the CI checks.

Open, each with its figure above or in `tb/pending` and `signoff/pending`:
- placed `core_clk` slack is -80.5 ps against the 47 ps target: the remaining paths are single-cycle
  48-bit adds (the walker's next block address, the decoder's increment, the engine's accumulator)
  mapped with long carry chains; `rx_clk` and `shift` meet their targets;
- clock trees, routing, GDS, IR drop, coverage and the whole sign-off run have not been made, so
  `signoff/pending` holds nothing yet: the first whole run will list each miss there;
- the deliberate fault of the review's R7 (`tests/faults/slow_walker.patch`) was run by hand
  (ingress 530 of 1,000); the sign-off `faults` check that plants it has not been run.

`signoff` (version 1.6d on this machine) is the sign-off; this repository writes no check that it
makes. The project's own scripts cover what it does not measure: `scripts/check_floorplan.tcl`
(utilization, outline, pin sides and the free B0 segment, macros, keep-outs, SLVT share, layers, scan
chains, the completion region) and `scripts/check_flow.tcl` (unconstrained endpoints, SDC names that
match nothing, illegal macros, unconnected supplies). Each is seen to fail on a damaged input in CI.
