# Kelvin-ARU

Kelvin-ARU is a checksum-verified all-reduce unit. One unit sits at each scale-up link port of a training accelerator. It adds an upstream partial sum to the local contribution, sixteen BF16 elements a beat, at one beat per cycle of a 1.0 GHz core clock, and sends the sum downstream. Three checksum trees watch the upstream input, the local input and the output. At the end of each chunk the verdict unit compares the output checksum with the sum of the input checksums against a tolerance taken from the chunk's own exponents, and a flagged chunk is replayed from the held inputs. The block is one flat ASAP7 level, `kelvin_aru`, with 59,387 standard cells after synthesis and 14 SRAM macros, timed in a functional and a scan-shift mode, with a power grid fed from package bumps.

![Routed layout of kelvin_aru, 219.5 x 146.3 um](doc/layout.png)

## Targets and results

Slack, clock and electrical figures are from the whole sign-off run signoff-3 on the rel-3 layout (`runs/`), unless the Run column names one of the project's own checks, which ran on the same layout. Figures that rest on the SRAM abstracts (the fakeram timing views are typical only, and their power is the specification's per-macro figure) are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, func, SS, 5% OCV, 30 ps uncertainty | >= 0 | +20.7 ps (worst over modes) | signoff-3 slack |
| Hold, func and shift, every corner, 10 ps uncertainty | >= 0 | +4.9 ps (worst over modes and corners) | signoff-3 slack |
| Scan shift at 100 MHz, setup at SS | >= 0 | +827.8 ps | rel-3 final timing |
| Core clock insertion delay at SS | <= 350 ps | 284.9 ps | `make clock-skew` on rel-3 |
| Core clock skew at SS, registers and SRAM clock pins | <= 80 ps | 45.0 ps | `make clock-skew` on rel-3 |
| SLVT share of standard cells | <= 32% | 7.3% (5,072 of 69,315) | `make check-slvt` on rel-3 |
| Static IR drop at peak workload power (3% at 1.25 times peak) | <= 2.4% a rail | VDD 2.20%, VSS 1.78% (estimate) | signoff-3 ir |
| Starting utilization | 52% | 52.0% | `make check-utilization` on rel-3 |
| Final utilization | | 54.6% | `make check-utilization` on rel-3 |
| Throughput, 128-beat chunks, all streams at full rate | >= 1000 beats per kilocycle | 1000 | bench `+test=workload` |
| Upstream accept to downstream sum | <= 8 cycles | 5 | bench `+test=workload` |
| Last beat to verdict event | <= 24 cycles | 17 (19 under random back pressure) | bench `+test=workload`, `+test=backpressure` |
| Macro area, 14 macros | >= 6,420 um2 | 6,420.5 um2 | signoff-3 goals |
| Synthesized cells | <= 150,000 (1.5 times the limits' 100,000) | 59,387, of which 12,134 flops | rel-3 synthesis |
| Signal layers, supply layers | M1 to M7, M8 and M9 | met | signoff-3 routing |
| Router violations, DRC and LVS | none beyond a stock block's | 0 router violations; drc and lvs pass (sampled windows, black-box macros) | signoff-3 routing, drc, lvs |
| Workload power at SS | | 98.7 mW (estimate) | signoff-3 power |

The plan estimated about 50,000 cells at `LANES` 16. The first synthesis gave 59,140 and `LANES` 8 gave 57,316, only 4% fewer, because the three checksum trees and their accumulators (about 37,000 cells) do not scale with the lanes. `LANES` 8 would also miss the locked throughput goal, so `LANES` stays 16 (`runs/synth-1.rst`).

## Sign-off status

The frozen design is signed off: the whole run signoff-3 on the rel-3 layout ended with `SIGNOFF PASS kelvin_aru: 29 passed; not applicable: frozen, antenna, levels, faults, record`, and the project's own checks passed on the same layout (`make checks`: 5 passed, 0 failed). `signoff/pending` is therefore empty and absent. `runs/signoff.csv` holds the recorded figures, and `runs/signoff-3.rst` has the report's lines and what the run left out or estimated: the DRC deck samples 66 of the die's 330 windows, the SRAMs are black boxes in DRC and LVS, ASAP7 has no LVS deck, slack at the macros, power and IR drop rest on the typical-only SRAM abstracts, and 508 of about 37,800 equivalence points against the RTL rest on random cycles rather than a proof.

The static IR map at 1.25 times the peak power (`make handoff`, drawn from the run's voltage data by `scripts/ir_map.py`) peaks at 17.3 mV on VDD in the northeast corner, the farthest point from a VDD bump, against 18.9 mV (3%).

![Static IR map at 1.25 times peak power, VDD and VSS](doc/ir_map.png)

Weaknesses that the checks do not show: the hold margin at FF is about 5 ps, because the ECO repairs only to a 5 ps margin and the router's extraction reads 10% more capacitance than the sign-off's; about 3,400 of some 6,000 hold buffers sit on scan inputs, which reordering each chain by clock leaf would remove; the cell count is 19% over the plan's estimate.

## RTL freeze

The RTL was frozen at commit `776adba` ("Hold back newer chunks until a retried chunk gives back its slot"), after the first whole sign-off runs asked for their last changes. The outline is frozen with it: die 219.51 x 146.34 um, core 215.19 x 142.02 um (263 row pairs), set by the synthesis at `LANES` 16 at 52% utilization. `flow/settings.tcl` holds it, and the floorplan stage stops if the netlist no longer fits it. From here on an RTL change needs a reason from a report, a review or a failing test, written in its commit.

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
