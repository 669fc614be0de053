# Kelvin-ARU

Kelvin-ARU is a checksum-verified all-reduce unit. One unit sits at each scale-up link port of a training accelerator. It adds an upstream partial sum to the local contribution, sixteen BF16 elements a beat, at one beat per cycle of a 1.0 GHz core clock, and sends the sum downstream. Three checksum trees watch the upstream input, the local input and the output. At the end of each chunk the verdict unit compares the output checksum with the sum of the input checksums against a tolerance taken from the chunk's own exponents, and a flagged chunk is replayed from the held inputs. The block is one flat ASAP7 level, `kelvin_aru`, with 59,387 standard cells after synthesis and 14 SRAM macros, timed in a functional and a scan-shift mode, with a power grid fed from package bumps. Release 1.2 is the routed layout of release 1.1 with one ECO of 25 cells, which counts an event that arrives in the cycle of its counter's clearing write.

![Routed layout of kelvin_aru, 219.5 x 146.3 um, standard cells coloured by unit (rel-7-eco1, release 1.2)](doc/layout.png)

## Targets and results

Release 1.2 is the layout rel-7-eco1: `make signoff` from a clean checkout at commit `fe11bca` with an empty `build/` rebuilt the 1.1 layout (rel-7) and built the ECO on it. Slack, clock and electrical figures are from the ECO's whole sign-off run signoff-12 in that `make signoff` (`runs/release-3.rst`), unless the Run column names one of the project's own checks, which ran on the same layout. Figures that rest on the SRAM abstracts (the fakeram timing views are typical only, and their power is the specification's per-macro figure) are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, func, SS, 5% OCV, 30 ps uncertainty | >= 0 | +33.4 ps (worst over modes) | signoff-12 slack |
| Hold, func and shift, every corner, 10 ps uncertainty | >= 0 | +8.8 ps (worst over modes and corners) | signoff-12 slack |
| Scan shift at 100 MHz, setup at SS | >= 0 | +831.1 ps | signoff-12 slack |
| Core clock insertion delay at SS | <= 350 ps | 269.1 ps | `make eco1-checks` (clock-skew) |
| Core clock skew at SS, registers and SRAM clock pins | <= 80 ps | 43.8 ps | `make eco1-checks` (clock-skew) |
| SLVT share of standard cells | <= 32% | 7.9% (5,256 of 66,444) | `make eco1-checks` (check-slvt) |
| Static IR drop at peak workload power (3% at 1.25 times peak) | <= 2.4% a rail | VDD 2.20%, VSS 1.79% (estimate) | signoff-12 ir |
| Die area (outline locked at RTL freeze) | <= 32,124 um2 | 32,123 um2 (219.51 x 146.34 um) | signoff-12 goals |
| Starting utilization | 52% | 52.0% | `make eco1-checks` (check-utilization) |
| Final utilization | | 54.2% | `make eco1-checks` (check-utilization) |
| Port cell to pin, every signal port | <= 10 um | 4.42 um (`pclk`'s tree root); 2.67 um for the cells the flow places | `make eco1-checks` (port-cells) |
| Net between pin and port cell | | at most 4.6 um and 0.48 fF | `make port-nets` on rel-6 (1.1); the ECO routes no port net |
| Throughput, 128-beat chunks, all streams at full rate | >= 1000 beats per kilocycle | 1000 | signoff-12 bench, `+test=workload` |
| Upstream accept to downstream sum | <= 8 cycles | 5 | signoff-12 bench, `+test=workload` |
| Last beat to verdict event | <= 24 cycles | 17 (19 under random back pressure) | signoff-12 bench; `+test=backpressure` |
| Macro area, 14 macros | >= 6,420 um2 | 6,420.5 um2 | signoff-12 goals |
| Synthesized cells | <= 150,000 (1.5 times the limits' 100,000) | 59,387 in the 1.1 layout (12,134 flops); 59,352 in the resynthesis of the patched RTL | rel-7 synthesis, `make eco1-synth` |
| Signal layers, supply layers | M1 to M7, M8 and M9 | met | signoff-12 routing |
| Router violations, DRC and LVS | none beyond a stock block's | 0 router violations; drc and lvs pass (sampled windows, black-box macros) | signoff-12 routing, drc, lvs |
| Workload power at SS | | 99.2 mW (estimate) | signoff-12 power |
| ECO: cells added, removed, resized, moved | 25, 0, 0, 0 (doc/eco.rst) | 25, 0, 0, 0 | signoff-12 frozen and goals |
| ECO: nets routed | <= 50 | 50 (the 25 frozen nets whose pins changed and the 25 new ones) | signoff-12 frozen and goals |
| ECO: endpoint slack lost outside the patch | <= 1 ps | 0.994 ps (func SS) | `make eco1-timing` |
| ECO: 1.1 frozen in ports, pins, pin order, outline, clock tree, placement, logic, M8 to M9 | kept | kept, 8 registers excepted (bit 0 of each counter) | signoff-12 frozen |

The first estimate of 50,000 cells at `LANES` 16 left out most of the three checksum trees and their accumulators, which take 53% of the synthesized cells and do not scale with the lanes. `LANES` 8 gave only 4% fewer cells and would miss the locked throughput goal, so `LANES` stays 16 (`runs/synth-1.rst`). The specification now gives the measured size, unit by unit (`doc/unit_size.rst`, `make unit-size`).

## Release 1.2

Release 1.2 changes one behaviour: a clearing write to a counter that meets an increment of the same counter in one core cycle leaves it at 1, where 1.0 and 1.1 lose the increment (`doc/interface.rst`, Counters). `rtl/` and the 1.1 flow are frozen, so the change is an ECO on the routed 1.1 database (`doc/eco.rst`):

- `eco/counter_clear.patch` holds the RTL change and the unit testbench's `counter_clear` and `counter_clear_reset` tests, which count every collision on each of the eight counters and fail on the unpatched RTL (40 and 86 mismatches). `make eco1-mutants` kills all 13 mutants of the changed lines. The twelve top-level runs and every other unit run pass on the patched RTL.
- The patched RTL, synthesized with the frozen script, equals the frozen synthesis at every register but bit 0 of the eight counters, and differs at exactly those (`make eco1-logic`). The patch on the frozen routed netlist, 25 cells that reuse its nets, is proved equal to the patched synthesis before any layout (`make eco1-netlist`).
- `eco/counter_clear.tcl` adds the 25 cells with every 1.1 cell locked and routes only the nets whose pins change, holding every other routed net. Sign-off's `frozen` check judged the result: ports, pins, pin order, outline, clock tree, placement, logic and M8 to M9 kept, 25 cells added, none removed, resized or moved, 50 nets routed. No endpoint outside the patch lost more than 1 ps; 170 endpoints behind the nets that the patch taps lost 1.0 to 4.9 ps and keep over 100 ps of setup slack (`runs/clear-1.rst`).
- The ECO's own targets are goals of `signoff/kelvin_aru_eco1.toml`, which includes the locked limits unchanged. The abstract and the bump view are byte for byte those of 1.1 (`make eco1-abstract`); every other view changes (`doc/release.rst`).

The release state: from a clean checkout of `fe11bca` with `build/` empty, `make signoff` rebuilt the 1.1 layout, whose whole run signoff-11 ended with `SIGNOFF PASS kelvin_aru: 30 passed; not applicable: frozen, antenna, levels, faults`, then built the ECO, whose whole run signoff-12 ended with `SIGNOFF PASS kelvin_aru_eco1: 31 passed; not applicable: antenna, levels, faults`. The project's checks gave 11 passed, 0 failed on each layout. On the same build at `f5895b3`, whose changes move the router's hold into `tools/` and touch records and documents, the ECO stage wrote the same DEF again, and `make release` (`signoff run signoff/kelvin_aru_eco1.toml --release`) judged that commit with the same line as signoff-12 (`runs/release-3.rst`). `signoff/pending` holds no row. Releases 1.0 and 1.1 rebuild from `be744f0` and `5038a41`.

What the ECO leaves open or unchecked:

- The patch taps the QN output of each increment register, an SDFHx1 output, so the scan path behind each register loses 4.2 to 4.9 ps, and it taps the reset root, so 77 reset paths lose up to 3.1 ps. All are paths through nets that the patch changes, and none is near its limit. A patch that takes `!reset` from another counter's `keep` net instead of the reset tree was not tried.
- Sign-off's port slack moved by -1.9 to +0.7 ps, because the budgets count from the register nearest the mean clock arrival and that register changed; the data arrival at every port moved by less than 1 ps.
- `frozen.except` names the eight registers whose logic the patch changes, since sign-off reports the change there and not at the patch cells.
- The saturation cases of the unit testbench force the counter through the hierarchy, and no top-level run makes a clearing write meet an increment, since the top-level testbench cannot see the core cycle of an APB write.

## Release 1.1

Release 1.1 was signed off with the hand-off complete. From a clean checkout of `5038a41` with `build/` empty, `make signoff` rebuilt the layout to GDS and the whole run signoff-6 ended with `SIGNOFF PASS kelvin_aru: 30 passed; not applicable: frozen, antenna, levels, faults`, and its own checks gave 9 passed, 0 failed. On the same build, at commit `7e27341`, whose changes touch only the hand-off views and their checks, `make checks handoff` gave 11 passed, 0 failed and `make release` (`signoff run signoff/kelvin_aru.toml --release`) ended with the same verdict line. A whole run with `--record` on the same build, signoff-7, wrote the moved figures into `runs/signoff.csv` (`runs/signoff-6.rst`). Release 1.0 rebuilds from commit `be744f0` (`doc/release.rst`).

What changed from 1.0 (records in `runs/`):

- Every port cell is fixed at its pin before timing repair (`flow/port_cells.tcl`), and `scan_en` and `test_mode` have port buffers of their own. The longest pin net fell from 248.7 um and 33.2 fF (`rst_n`; 13.6 fF at the DMA pins) to 4.6 um and 0.48 fF; the floorplan and scan check in CI and the own check `port-cells` hold every port cell within 10 um of its pin (`runs/ports-1.rst`).
- The timing models are written with each gate input timed alone, as OpenSTA and sign-off time it; the router's default read `up_data[83]` hold 11 ps low (`runs/timer-1.rst`). `handoff-model`, which failed in 1.0 on DMA hold, passes at SS, TT and FF, with every group within 0.6 ps of the flat block.
- The hand-off shift SDCs hold `scan_en` at the scan flops and the scan_out gates, so plain OpenSTA times all 32 scan ports (12 of 16 `scan_in` and 11 of 16 `scan_out` were untimed), and shift-mode models are new views, checked as the functional ones (`runs/shift-1.rst`).
- A top routes to all 933 signal pins of the abstract with no violation, and `handoff-access` checks it (`runs/access-1.rst`).
- Setup slack fell from +37.4 to +33.4 ps (on a lane adder) and hold from +9.1 to +8.8 ps (at FF), and power rose from 98.9 to 99.2 mW; clock insertion fell from 286.4 to 269.1 ps and the SLVT share from 10.0% to 7.9%. The port groups' setup slack fell as well (events from +219.6 to +146.1 ps, upstream from +71.4 to +67.0 ps), since the wire that ran between pin and port buffer now runs behind the buffer. The placement moved with the fixed port cells; the 1.0 layout is not kept, because its port nets are what 1.1 corrects and every target is still met.

## Hand-off views and what stays unchecked

`make signoff` writes the views of the release 1.2 layout into `build/handoff/`, and `make eco1-handoff` writes them again from a built ECO layout and its sign-off run; the 1.1 layout's views go to `build/frozen/handoff/`. The release note (`doc/release.rst`) lists them with their corners, the integration notes (`doc/integration.rst`) give the clock arrival to balance at each corner, the port table, the budgets, the internal hold margin, the block's share of the IR budget and the power, and `doc/handoff.rst` gives the formats and the checks.

| View | Corners |
|---|---|
| `kelvin_aru.gds`, `kelvin_aru.lef`, `kelvin_aru.v`, `kelvin_aru.spef`, `kelvin_aru.bumps` | all (one set of RC rules) |
| `kelvin_aru_ss.lib`, `_tt.lib`, `_ff.lib` | SS, TT, FF, functional mode |
| `kelvin_aru_shift_ss.lib`, `_tt.lib`, `_ff.lib` | SS, TT, FF, scan shift |
| `kelvin_aru_func_<corner>.sdc`, `kelvin_aru_shift_<corner>.sdc` | SS, TT, FF |
| `kelvin_aru_ir.png`, `kelvin_aru_ir.csv` | SS, 1.25 times peak power |

The hand-off SDCs state the port budgets as plain delays and read in a plain timing session with no warning. In the functional mode they give the port slacks of the block's own constraints within 1 ps at every corner, and no port reads more than 1 ps better than in sign-off's timing (`handoff-sdc`). The abstract holds its 933 signal pins to their edges and layers and its supply pins to the twelve bumps, and reads back with no warning (`handoff-abstract`).

The static IR map at 1.25 times the peak power (`make eco1-handoff`, drawn from the run's voltage data by `scripts/ir_map.py`) peaks at 17.3 mV on VDD, against 18.9 mV (3%), as in 1.1.

![Static IR map at 1.25 times peak power, VDD and VSS](doc/ir_map.png)

What sign-off and the hand-off checks did not judge or only estimated:

- `antenna` had nothing to judge: the ASAP7 technology LEF holds no antenna rules, so the sign-off's check_antennas has no ratio to hold any net to. Nothing stands in for it; the router did not repair antennas either, since it has no rules to repair to.
- The DRC deck runs on a sample of the die's windows (66 of 330 windows of 10 um, the sign-off's own draw), and the fakeram macros are black boxes with their LEF pins in DRC and LVS. ASAP7 has no LVS deck, so LVS traces the GDS metal and vias to the cells' pins with no device extraction.
- `rtl` is not a full proof: 506 of 37,759 compare points of the ECO layout rest on random cycles (signoff-12; 319 on the 1.1 layout in signoff-11). `equiv` is a proof, with `scan_en` and `test_mode` at 0.
- Mode shift was not searched for crossings.
- Slack at the macros, power and IR drop rest on the typical-only SRAM abstracts and are estimates, as do the SRAM arcs of every timing model.
- The resets are not compared through the models, since their bound ignores the clock latency that the arcs hold. `scan_en` has no shift budget, so its arcs to the clock gates are in the shift models but timed nowhere.
- The cell filters of the hand-off shift SDCs name the block's own cells; a top must scope them to its instance, and no such top was timed. The pin-access top was routed with the router and OpenROAD alone, with each port facing its pin, and without the M9 supply pins.

The flow's extraction matches sign-off's (`runs/corr-1.rst`). The ECO keeps 9 ps of hold, so that 8 ps remain for flat timing at the chip top. The scan chains are ordered by clock leaf once the tree is built (`runs/order-1.rst`). The worst path of each path class is in `runs/signoff-4.rst` for release 1.0 and in `runs/clear-1.rst` for 1.1 and 1.2.

Weaknesses that the checks do not show: the router's own stages still time two inputs of a gate on one net as switching together, which is the more pessimistic reading in setup and hold, and read reference-pin output delays 19 to 25 ps more pessimistically than sign-off (`runs/timer-1.rst`); hold buffers remain where a chain passes between clock leaves, since the leaf groups are ordered by position and not by arrival; one mutant survives (argued equivalent in `doc/verification.rst`).

![Cell and wire density of the final layout (rel-7-eco1)](runs/density.png)

## RTL freeze

The RTL was frozen at commit `776adba` ("Hold back newer chunks until a retried chunk gives back its slot"), after the first whole sign-off runs asked for their last changes. The outline is frozen with it: die 219.51 x 146.34 um, core 215.19 x 142.02 um (263 row pairs), set by the synthesis at `LANES` 16 at 52% utilization. `flow/settings.tcl` holds it, the floorplan stage stops if the netlist no longer fits it, and the locked limits hold the die to at most 32,124 um2 (`die_area_um2`). From here on an RTL change needs a reason from a report, a review or a failing test, written in its commit.

## Using the repository

The test command is `make test`, which is what CI runs (`.ci/run`). It runs the sign-off command's lock, design, bench, coverage and mutant checks, the testbench in the four-state simulator, the model and script tests, synthesis and the flow through detailed placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence proof of the placed netlist against the RTL, the early sign-off on the placed DEF and the floorplan and scan check, which holds every port cell within 10 um of its pin. It also applies the ECO patch to a copy of the sources and runs the ECO configuration's design and bench checks and the patched unit testbenches. It took under 10 minutes on 8 threads.

| Target | What it builds or runs |
|---|---|
| `make synth` | Synthesis into `build/synth/` |
| `make place` | Floorplan, power grid, scan swap, global placement, scan stitching, detailed placement |
| `make worst-paths` | Worst setup and hold path of each path class, from the whole sign-off run's timing |
| `make picture`, `make unit-size` | Layout and density pictures; the size table by unit |
| `make gds final-timing` | Clock tree, scan order by clock leaf, timing repair, routing, ECO, extraction, GDS and the final timing reports |
| `make signoff` | Everything above, the whole sign-off run of the 1.1 layout and its checks (views in `build/frozen/`), then the ECO (`make eco1`), its whole sign-off run, its checks and the hand-off views |
| `make eco1` | The patched sources, their unit testbenches and mutants, the resynthesis, the register and patch netlist proofs, the ECO layout with its GDS and the endpoint comparison against 1.1, in `build/eco1/` |
| `make eco1-signoff`, `make eco1-checks`, `make eco1-handoff` | The ECO's whole sign-off run, the project's checks on the ECO layout, and the hand-off views from it |
| `make checks` | SLVT share, utilization, clock insertion and skew, four-state X check, scan shift through all chains, scan chain order and port cells on the routed layout, the hand-off SDCs, timing models, abstract and pin access |
| `make handoff` | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC per mode and corner, bump view and IR map in `build/handoff/` |
| `make port-nets` | Length and capacitance of every port's pin net, from the whole sign-off run's extraction |
| `make release` | The release run of the ECO configuration, `signoff run signoff/kelvin_aru_eco1.toml --release`, on the same build |
| `make pin-table`, `make clock-table` | The generated pin and clock arrival tables of the integration notes |
| `make bench`, `make bench-sim` | The twelve testbench runs in Verilator and in the four-state simulator |
| `make unit`, `make model-test` | Unit testbenches; Python model and script tests |
| `make model` | The Murphi ring and sequencer models (needs the Debian package rumur; not in CI) |

A stage is redone when the content of one of its inputs changes. `build/` may be a link to a folder elsewhere; it starts empty in CI. Every run pins its thread count (`THREADS`, default 8).

The project needs the installed sign-off command `signoff`, which is the project's sign-off and is not part of this repository, and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` lists with their versions. It also uses Verilator, OpenROAD (extraction), KLayout (GDS merge and pictures), Python 3.11 and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file, with the SRAM, clock gate and synchronizer wrappers; `rtl/models/` holds the behavioural models of the fakeram macros and the ICG cell |
| `tb/`, `tests/` | The top-level testbench, unit benches, X and scan checks, model and script tests, and the project's own test inputs in `tests/cases/` |
| `model/` | The bit-exact Python reference model and the Murphi models |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `tools/` | Everything that names the team's tools: the make include, the synthesis script, the equivalence job |
| `flow/` | The layout stages, the settings by stage and the bump table |
| `scripts/` | The project's own checks, GDS merge and hand-off writers |
| `eco/` | The release 1.2 ECO: the source patch, its mutant script, the patch table and the ECO stage |
| `signoff/` | The locked limits, the sign-off configurations of the 1.1 layout and of the ECO, and the open items (`pending`, empty at release 1.2) |
| `doc/` | Specification (`plan.rst`), interface, numerics, integration, models, verification, hand-off and the design review |
| `runs/` | The run table and a record of each run that decided something |
