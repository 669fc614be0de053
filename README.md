# Kelvin-ARU

Kelvin-ARU is a checksum-verified all-reduce unit. One unit sits at each scale-up link port of a training accelerator. It adds an upstream partial sum to the local contribution, sixteen BF16 elements a beat, at one beat per cycle of a 1.0 GHz core clock, and sends the sum downstream. Three checksum trees watch the upstream input, the local input and the output. At the end of each chunk the verdict unit compares the output checksum with the sum of the input checksums against a tolerance taken from the chunk's own exponents, and a flagged chunk is replayed from the held inputs. The block is one flat ASAP7 level, `kelvin_aru`, with @CELLS@ standard cells after synthesis and 14 SRAM macros, timed in a functional and a scan-shift mode, with a power grid fed from package bumps.

![Routed layout of kelvin_aru, 219.5 x 146.3 um](doc/layout.png)

## Targets and results

@TABLE@

## Sign-off status

@STATUS@

## RTL freeze

@FREEZE@

## Using the repository

The test command is `make test`, which is what CI runs (`.ci/run`). It runs the sign-off command's lock, design, bench, coverage and mutant checks, the testbench in the four-state simulator, the model and script tests, synthesis and the flow through detailed placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence proof of the placed netlist against the RTL, the early sign-off on the placed DEF and the floorplan and scan check. It takes about 20 minutes on 8 threads.

| Target | What it builds or runs |
|---|---|
| `make synth` | Synthesis into `build/synth/` |
| `make place` | Floorplan, power grid, scan swap, global placement, scan stitching, detailed placement |
| `make gds final-timing` | Clock tree, routing, ECO, extraction, GDS and the final timing reports |
| `make signoff` | Everything above, then the whole sign-off run and the project's own checks and hand-off views |
| `make checks` | SLVT share, utilization, clock insertion and skew, four-state X check, scan shift through all chains |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, bump view and IR map in `build/handoff/` |
| `make bench`, `make bench-sim` | The twelve testbench runs in Verilator and in the four-state simulator |
| `make unit`, `make model-test` | Unit testbenches; Python model and script tests |
| `make model` | The Murphi ring and sequencer models (needs the Debian package rumur; not in CI) |

A stage is redone when the content of one of its inputs changes. `build/` may be a link to a folder elsewhere; it starts empty in CI. Every run pins its thread count (`THREADS`, default 8).

The project needs the installed sign-off command `signoff`, which is the project's sign-off and is not part of this repository, and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` lists with their versions. It also uses Verilator, OpenROAD, KLayout, Python 3.11 and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file, with the SRAM, clock gate and synchronizer wrappers; `rtl/models/` holds the behavioural models of the fakeram macros and the ICG cell |
| `tb/`, `tests/` | The top-level testbench, unit benches, X and scan checks, model and script tests, and the project's own test inputs in `tests/cases/` |
| `model/` | The bit-exact Python reference model and the Murphi models |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `tools/` | Everything that names the team's tools: the make include, the synthesis script, the equivalence job |
| `flow/` | The layout stages, the settings by stage and the bump table |
| `scripts/` | The project's own checks, GDS merge and hand-off writers |
| `signoff/` | The locked limits, the sign-off configuration and the open items |
| `doc/` | Specification (`plan.rst`), interface, numerics, integration, models, verification, hand-off and the design review |
| `runs/` | The run table and a record of each run that decided something |
