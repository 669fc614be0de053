# Kelvin-ARU

Kelvin-ARU is a checksum-verified all-reduce unit. One unit sits at each scale-up link port of a training accelerator. It adds an upstream partial sum to the local contribution, sixteen BF16 elements a beat, at one beat per cycle of a 1.0 GHz core clock, and sends the sum downstream. Three checksum trees watch the upstream input, the local input and the output. At the end of each chunk the verdict unit compares the output checksum with the sum of the input checksums against a tolerance taken from the chunk's own exponents, and a flagged chunk is replayed from the held inputs. The block is one flat ASAP7 level, `kelvin_aru`, with 59,387 standard cells after synthesis and 14 SRAM macros, timed in a functional and a scan-shift mode, with a power grid fed from package bumps. Release 1.3 is the routed layout of release 1.2 with a power recovery ECO that swaps cells to a higher threshold flavour of the same footprint. Release 1.2 had added one ECO of 25 cells to the 1.1 layout, which counts an event that arrives in the cycle of its counter's clearing write.

![Routed layout of kelvin_aru, 219.5 x 146.3 um, standard cells coloured by unit (rel-8-eco2, release 1.3)](doc/layout.png)

## Targets and results

Release 1.3 is the layout rel-8-eco2, which `make signoff` built from a clean checkout of commit `32e6dd0` with an empty `build/`. During the 1.1 sign-off run, before any view was written, the checkout moved to `5e23d04`, which changes only the abstract writer (`scripts/write_views.tcl`). That run rebuilt the 1.1 layout, the 1.2 counter ECO on it and the power recovery ECO on top, each byte for byte as in the development build. Slack, clock and electrical figures are from the recovery ECO's whole sign-off run signoff-17 in that `make signoff` (`runs/release-4.rst`), unless the Run column names one of the project's own checks, which ran on the same layout. Rows that the recovery ECO cannot move, because it changes no wire, placement, port or function, keep the figures of release 1.2. Figures that rest on the SRAM abstracts (the fakeram timing views are typical only, and their power is the specification's per-macro figure) are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, func, SS, 5% OCV, 30 ps uncertainty | >= 0 | +35.6 ps (worst over modes; +33.4 ps on 1.2) | signoff-17 slack |
| Hold, func and shift, every corner, 10 ps uncertainty | >= 0 | +9.0 ps (worst over modes and corners; +8.8 ps on 1.2) | signoff-17 slack |
| Scan shift at 100 MHz, setup at SS | >= 0 | +766.6 ps | signoff-17 slack |
| Core clock insertion delay at SS | <= 350 ps | 268.9 ps | `make eco2-checks` (clock-skew) |
| Core clock skew at SS, registers and SRAM clock pins | <= 80 ps | 43.6 ps | `make eco2-checks` (clock-skew) |
| SLVT share of standard cells | <= 32% | 6.1% (4,050 of 66,444; 50,037 are RVT) | `make eco2-checks` (check-slvt) |
| Static IR drop at peak workload power (3% at 1.25 times peak) | <= 2.4% a rail | VDD 2.18%, VSS 1.78% (estimate) | signoff-17 ir |
| Die area (outline locked at RTL freeze) | <= 32,124 um2 | 32,123 um2 (219.51 x 146.34 um) | signoff-17 goals |
| Starting utilization | 52% | 52.0% | `make eco2-checks` (check-utilization) |
| Final utilization | | 54.2% | `make eco2-checks` (check-utilization) |
| Port cell to pin, every signal port | <= 10 um | 4.42 um (`pclk`'s tree root); 2.67 um for the cells the flow places | `make eco2-checks` (port-cells) |
| Net between pin and port cell | | at most 4.6 um and 0.48 fF | `make port-nets` on rel-6 (1.1); neither ECO routes a port net |
| Throughput, 128-beat chunks, all streams at full rate | >= 1000 beats per kilocycle | 1000 | signoff-17 bench, `+test=workload` |
| Upstream accept to downstream sum | <= 8 cycles | 5 | signoff-17 bench, `+test=workload` |
| Last beat to verdict event | <= 24 cycles | 17 (19 under random back pressure) | signoff-17 bench; `+test=backpressure` |
| Macro area, 14 macros | >= 6,420 um2 | 6,420.5 um2 | signoff-17 goals |
| Synthesized cells | <= 150,000 (1.5 times the limits' 100,000) | 59,387 in the 1.1 layout (12,134 flops); 59,352 in the resynthesis of the patched RTL | rel-7 synthesis, `make eco1-synth` |
| Signal layers, supply layers | M1 to M7, M8 and M9 | met | signoff-17 routing |
| Router violations, DRC and LVS | none beyond a stock block's | 0 router violations; drc and lvs pass (sampled windows, black-box macros) | signoff-17 routing, drc, lvs |
| Workload power at SS | aim: <= 94.3 mW (5% under 1.2); ECO goal <= 97.6 mW | 97.52 mW (estimate), 1.7% under 1.2's 99.24 mW; the aim is not met | signoff-17 power and goals |
| Recovery ECO: cells swapped in flavour, added, removed, moved | <= 50,630, 0, 0, 0 | 50,630, 0, 0, 0 | signoff-17 frozen and goals |
| Recovery ECO: nets routed | 0 | 0 | signoff-17 frozen and goals |
| Recovery ECO: every endpoint against min(floor, its 1.2 slack), floors 35.4 ps setup and 10.8 ps hold in the project's timer | none under | none under, in func and shift at SS and FF | `make eco2-timing` |
| Recovery ECO: 1.2 frozen in ports, pins, pin order, outline, clock tree, placement, logic, M8 to M9 | kept | kept, with nothing excepted | signoff-17 frozen |

## Release 1.3

Release 1.3 lowers the block's workload power with an ECO on the routed layout of release 1.2 (`doc/power_recovery.rst`). The recovery stage (`eco/power_recovery.tcl`) offers each standard cell outside the clock network, the synchronizers and the port cells a higher threshold flavour of the same footprint, the cells with the most setup slack first, and keeps a swap only where no pin that it moves falls under the floors (1.2's worst setup and hold in sign-off plus 2 ps) or loses slack where it was already under them. An endpoint check then times every mode and corner alone and undoes the swaps behind any endpoint under its bound or any pin over the slew guard. 50,630 cells changed flavour, no cell moved and no wire changed, and the workload power at SS fell from 99.24 mW to 97.52 mW (estimate), 1.7%.

The release's aim was 5%, at most 94.3 mW, and is not met. Three quarters of the power is in the SRAMs, which no ECO can change, and a further 4.4 mW in the clock network, which the release keeps. With no timing bound at all, the threshold swap, downsizing and hold buffer removal together reach 3.64 mW (`doc/power_recovery.rst`). The ECO's own goals (power at most 97.6 mW, 50,630 cells changed, none added, removed or moved, no net routed) are met.

In that `make signoff` the whole runs ended with `SIGNOFF PASS kelvin_aru: 30 passed; not applicable: frozen, antenna, levels, faults` on the 1.1 layout (signoff-15), `SIGNOFF PASS kelvin_aru_eco1: 31 passed; not applicable: antenna, levels, faults` on the 1.2 layout (signoff-16) and `SIGNOFF PASS kelvin_aru_eco2: 31 passed; not applicable: antenna, levels, faults` on the 1.3 layout (signoff-17), with `frozen` judged, and the project's checks gave 11 passed, 0 failed on each layout. `make release` (`signoff run signoff/kelvin_aru_eco2.toml --release`) judged commit `59e8840` on the same build with `SIGNOFF PASS kelvin_aru_eco2: 31 passed; not applicable: antenna, levels, faults` (`runs/release-4.rst`). The later commits add the release record and these verdicts. `signoff/pending` holds no row.

The release note (`doc/release.rst`) gives the power and leakage of each corner for integration and describes releases 1.0 to 1.2, their views and the commits that rebuild them: 1.0 from `be744f0`, 1.1 from `5038a41`, and 1.2 built from `fe11bca` and judged at `f5895b3`.

## What is closed

The RTL and the outline are frozen at commit `776adba`. The die is 219.51 x 146.34 um and the core 215.19 x 142.02 um (263 row pairs), set by the synthesis at `LANES` 16 at 52% utilization. `flow/settings.tcl` holds the outline, the floorplan stage stops if the netlist no longer fits it, and the locked limits hold the die to at most 32,124 um2 (`die_area_um2`). An RTL change needs a reason from a report, a review or a failing test, written in its commit.

The 1.1 flow and the routed 1.2 layout are frozen as well. Each ECO starts from the routed database before it, and sign-off's `frozen` check compares the two in ports, pins, pin order, outline, clock tree, placement, logic and M8 to M9. The abstract and the bump view are byte for byte those of release 1.1, so the top's floorplan, pin routes and supply need no change.

## What is open

Sign-off and the hand-off checks leave these items unjudged or only estimated:

- `antenna` has nothing to judge, because the ASAP7 technology LEF holds no antenna rules. Nothing stands in for it, and the router repairs no antennas since it has no rules to repair to.
- The DRC deck runs on a sample of the die's windows (66 of 330 windows of 10 um, the sign-off's own draw), with the fakeram macros as black boxes with their LEF pins in DRC and LVS. ASAP7 has no LVS deck, so LVS traces the GDS metal and vias to the cells' pins with no device extraction.
- `rtl` is not a full proof, because 506 of 37,759 compare points of the 1.3 layout rest on random cycles (signoff-17; the same on the 1.2 layout in signoff-12, 319 on the 1.1 layout in signoff-11). `equiv` is a proof, with `scan_en` and `test_mode` at 0.
- Mode shift was not searched for crossings.
- Slack at the macros, power and IR drop rest on the typical-only SRAM abstracts and are estimates, and so are the SRAM arcs of every timing model.
- The resets are not compared through the models, since their bound ignores the clock latency that the arcs hold. `scan_en` has no shift budget, so its arcs to the clock gates are in the shift models but timed nowhere.
- The cell filters of the hand-off shift SDCs name the block's own cells, so a top must scope them to its instance, and no such top was timed. The pin-access top was routed with the router and OpenROAD alone, with each port facing its pin and without the M9 supply pins.

The power recovery ECO of release 1.3 leaves these open or unchecked:

- The 5% aim is not met (1.7%), for the reasons above. Downsizing and hold buffer removal were not tried, since they reach at most 0.29 mW and 0.48 mW and would route nets again.
- The swaps spend setup margin: 1,395 endpoints at func SS now have 35 to 50 ps, where 50 had on 1.2, and the upstream input group keeps 37.5 ps of its budget where it kept 67.7 ps.
- The 20 ps slew guard rests on one comparison of the two timers (367.9 ps against sign-off's 368.2 ps at `hold7141/Y`).
- The abstract leaves the RVT implant obstructions out, so that it stays the 1.1 view. The synchronizer stages keep their flavour, and their resolution time is judged by no check.
- The models' power comes from the SS workload activity at every corner, and the SRAM views have one corner.

The counter ECO of release 1.2 leaves these open or unchecked:

- It taps the QN output of each increment register (an SDFHx1 output) and the reset root, so the scan path behind each register loses 4.2 to 4.9 ps and 77 reset paths lose up to 3.1 ps, all through nets that the patch changes and none near its limit. A patch that takes `!reset` from another counter's `keep` net instead of the reset tree was not tried.
- Sign-off's port slack moved by -1.9 to +0.7 ps, because the budgets count from the register nearest the mean clock arrival and that register changed. The data arrival at every port moved by less than 1 ps.
- `frozen.except` names the eight registers whose logic the patch changes, since sign-off reports the change there and not at the patch cells.
- The saturation cases of the unit testbench force the counter through the hierarchy. No top-level run makes a clearing write meet an increment, since the top-level testbench cannot see the core cycle of an APB write.

These weaknesses do not show in the checks:

- The router's own stages time two inputs of a gate on one net as switching together, which is the more pessimistic reading in setup and hold. They also read reference-pin output delays 19 to 25 ps more pessimistically than sign-off (`runs/timer-1.rst`).
- Hold buffers remain where a scan chain passes between clock leaves, since the leaf groups are ordered by position and not by arrival.
- One mutant survives, argued equivalent in `doc/verification.rst`.

## Using the repository

The test command is `make test`, which is what CI runs (`.ci/run`). It runs the sign-off command's lock, design, bench, coverage and mutant checks, the testbench in the four-state simulator, the model and script tests, synthesis and the flow through detailed placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence proof of the placed netlist against the RTL, the early sign-off on the placed DEF and the floorplan and scan check, which holds every port cell within 10 um of its pin. It also applies the counter ECO's patch to a copy of the sources and runs the two ECO configurations' design and bench checks and the patched unit testbenches. It took about 8 minutes on 5 threads.

| Target | What it builds or runs |
|---|---|
| `make synth` | Synthesis into `build/synth/` |
| `make place` | Floorplan, power grid, scan swap, global placement, scan stitching, detailed placement |
| `make worst-paths` | Worst setup and hold path of each path class, from the whole sign-off run's timing |
| `make picture`, `make unit-size` | Layout and density pictures; the size table by unit |
| `make gds final-timing` | Clock tree, scan order by clock leaf, timing repair, routing, ECO, extraction, GDS and the final timing reports |
| `make signoff` | Everything above, the whole sign-off run of the 1.1 layout and its checks (views in `build/frozen/`), then the counter ECO (`make eco1`), its whole sign-off run, its checks and the hand-off views, then the power recovery ECO (`make eco2`), its whole sign-off run, checks and views |
| `make eco1` | The patched sources, their unit testbenches and mutants, the resynthesis, the register and patch netlist proofs, the ECO layout with its GDS and the endpoint comparison against 1.1, in `build/eco1/` |
| `make eco1-signoff`, `make eco1-checks`, `make eco1-handoff` | The counter ECO's whole sign-off run, the project's checks on the ECO layout, and the hand-off views from it |
| `make eco2` | The power recovery ECO on the 1.2 layout (threshold swap by slack), its endpoint check against the floors, in `build/eco2/` |
| `make eco2-signoff`, `make eco2-checks`, `make eco2-handoff` | Its whole sign-off run, the project's checks on it and the hand-off views from it |
| `make eco2-power`, `make eco2-picture` | The workload power by group of the 1.2 and 1.3 sign-off runs; the picture of the cells by threshold flavour |
| `make checks` | SLVT share, utilization, clock insertion and skew, four-state X check, scan shift through all chains, scan chain order and port cells on the routed layout, the hand-off SDCs, timing models with their power, abstract and pin access (on the 1.1 layout; `make eco2-checks` on the 1.3 layout) |
| `make handoff` | GDS, LEF, Liberty per mode and corner with leakage and power, netlist, SPEF, SDC per mode and corner, bump view and IR map of the 1.3 layout in `build/handoff/` |
| `make port-nets` | Length and capacitance of every port's pin net, from the whole sign-off run's extraction |
| `make release` | The release run of the power recovery ECO's configuration, `signoff run signoff/kelvin_aru_eco2.toml --release`, on the same build |
| `make pin-table`, `make clock-table` | The generated pin and clock arrival tables of the integration notes |
| `make bench`, `make bench-sim` | The twelve testbench runs in Verilator and in the four-state simulator |
| `make unit`, `make model-test` | Unit testbenches; Python model and script tests |
| `make model` | The Murphi ring and sequencer models (needs the Debian package rumur; not in CI) |

A stage is redone when the content of one of its inputs changes. `build/` may be a link to a folder elsewhere; it starts empty in CI. Every run pins its thread count (`THREADS`, default 8).

The project needs the installed sign-off command `signoff`, which is the project's sign-off and is not part of this repository, and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` lists with their versions. It also uses Verilator, OpenROAD (extraction and power by group), KLayout (GDS merge and pictures), Python 3.11 and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file, with the SRAM, clock gate and synchronizer wrappers; `rtl/models/` holds the behavioural models of the fakeram macros and the ICG cell |
| `tb/`, `tests/` | The top-level testbench, unit benches, X and scan checks, model and script tests, and the project's own test inputs in `tests/cases/` |
| `model/` | The bit-exact Python reference model and the Murphi models |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `tools/` | Everything that names the team's tools: the make include, the synthesis script, the equivalence job, hooks and log excerpts |
| `flow/` | The layout stages, the settings by stage and the bump table |
| `scripts/` | The project's own checks, GDS merge and hand-off writers |
| `eco/` | The release 1.2 counter ECO (the source patch, its mutant script, the patch table and its stage) and the release 1.3 power recovery stage |
| `signoff/` | The locked limits, the sign-off configurations of the 1.1 layout and of the two ECOs, and the open items (`pending`, empty at release 1.3) |
| `doc/` | Specification (`plan.rst`), interface, numerics, integration, models, verification, hand-off, the design review and the release note |
| `runs/` | The run table and a record of each run that decided something |
