# Kelvin-ARU

Kelvin-ARU is a checksum-verified all-reduce unit. One unit sits at each scale-up link port of a training accelerator. It adds an upstream partial sum to the local contribution, sixteen BF16 elements a beat, one beat per core clock cycle, and sends the sum downstream. Three checksum trees watch the upstream input, the local input and the output; at the end of each chunk the verdict unit compares the output checksum with the sum of the input checksums against a tolerance taken from the chunk's own exponents, and a flagged chunk is replayed from the held inputs. The block is one flat ASAP7 level, `kelvin_aru`, 219.51 x 146.34 um, with about 60,000 standard cells and 14 SRAM macros, timed in a functional and a scan-shift mode, with a power grid fed from package bumps.

Release 1.4 comes in two grades of one function, that of release 1.2: the 1.0 GHz block of release 1.3 (the 1.1 layout with a counter ECO and a power recovery ECO) and a 1.1 GHz grade, synthesized and laid out afresh at a 909 ps period with the same abstract and bump view, so that the chip top takes either without change.

![The 1.1 GHz grade, 219.5 x 146.3 um, standard cells coloured by unit (rel-9-fast, release 1.4)](doc/layout.png)

## Targets and results

Sign-off figures come from the whole sign-off run named in each cell; the others from the project's own checks (`make eco2-checks`, `make fast-checks`) on the same layout. The 1.0 GHz column is release 1.3: rel-8-eco2, signoff-17, judged at `59e8840`, rebuilt byte for byte by release 1.4. The 1.1 GHz column is rel-9-fast, built by `make signoff` from a clean checkout of `81ad333` (signoff-22) and judged by `make release` on the same build (release-5, `runs/release-5.rst`). Power, leakage and IR drop rest on the SRAM views and are estimates.

| Target | Limit | 1.0 GHz (release 1.3) | 1.1 GHz grade (release 1.4) |
|---|---|---|---|
| Core clock period | 1.0 ns; the grade <= 0.909 ns | 1.000 ns | 0.909 ns (signoff-22) |
| Setup at SS, 5% OCV, 30 ps uncertainty | >= 0 | +35.6 ps (signoff-17) | +20.9 ps (signoff-22) |
| Hold at FF, 10 ps uncertainty | >= 0; 9 ps kept for the top | +9.0 ps (signoff-17) | +9.1 ps (signoff-22) |
| Scan shift at 100 MHz, setup at SS | >= 0 | +766.6 ps (signoff-17) | +735.8 ps (signoff-22) |
| Clock insertion and skew at SS | <= 350 ps, <= 80 ps | 268.9 ps, 43.6 ps (clock-skew) | 260.7 ps, 54.2 ps (clock-skew) |
| SLVT share of standard cells | <= 32% | 6.1% (check-slvt) | 12.4% (check-slvt) |
| Static IR drop at workload power | <= 2.4% a rail | 2.18% VDD, 1.78% VSS (signoff-17) | 2.33% VDD, 1.89% VSS (signoff-22) |
| Workload power at SS | | 97.52 mW (signoff-17) | 104.76 mW (signoff-22) |
| Leakage at SS | | 2.43 mW (signoff-17) | 3.07 mW (signoff-22) |
| Die area, frozen outline | <= 32,124 um2 | 32,123 um2 (signoff-17) | 32,123 um2 (signoff-22) |
| Utilization, start and routed | 52% start (the grade: as synthesized) | 52.0%, 54.2% (check-utilization) | 52.7%, 54.6% (check-utilization) |
| Port cell to pin | <= 10 um | 4.42 um (port-cells) | 4.58 um (port-cells) |
| Throughput; port and verdict latency | >= 1000 beats/kcycle; <= 8, <= 24 cycles | 1000; 5, 17 (signoff-17 bench) | 1000; 5, 17 (signoff-22 bench) |
| Drop-in: ports, pins, pin order, outline, M8 to M9 of 1.2 | kept | kept (signoff-17 frozen) | kept (signoff-22 frozen) |
| Abstract and bump view | equal to 1.1's | equal (eco2-abstract) | equal (fast-abstract) |
| Verdict | SIGNOFF PASS | PASS, 31 passed (signoff-17, release-4) | PASS, 31 passed (signoff-22, release-5) |

## Closed and open

- Closed: the RTL and outline (frozen at `776adba`); the 1.1, 1.2 and 1.3 layouts rebuilt byte for byte by release 1.4; both grades signed off, `signoff/pending` empty.
- Open: the 1.2 layout's sign-off in the release build was killed for memory (it passed in release 1.3, same DEF); the grade keeps 0.07% of IR drop and 20.9 ps of setup; release 1.3's 5% power aim is missed; DRC is sampled, no antenna rules, SRAM figures are estimates. Details in `doc/release.rst` (Open items).

## Building and testing

The test command is `make test`, which CI runs (`.ci/run`): the sign-off command's lock, design, bench, coverage and mutant checks, the design and bench checks of the ECO and grade configurations, the testbench in the four-state simulator, the model and script tests, synthesis and placement of the 1.0 GHz block, the equivalence proof of the placed netlist, the early sign-off and the floorplan and scan check. It takes about 8 minutes on 8 threads.

| Target | What it builds or runs |
|---|---|
| `make signoff` | From the sources: the 1.1 layout, its whole sign-off run, checks and views (`build/frozen/`); the 1.2 counter ECO and the 1.3 power recovery ECO, each signed off and checked (views of 1.3 in `build/handoff`); the 1.1 GHz grade, laid out beside the 1.2 ECO and signed off and checked after the ECO chain (views in `build/fast/handoff`) |
| `make release`, `make eco2-release` | The release run of the 1.1 GHz grade and of the 1.0 GHz block |
| `make fast`, `make fast-signoff`, `make fast-checks`, `make fast-handoff` | The grade's layout, its sign-off run, the project's checks and its views |
| `make eco1`, `make eco2` and their `-signoff`, `-checks`, `-handoff` | The two ECOs of the 1.0 GHz block |
| `make gds final-timing`, `make checks` | The 1.1 layout to GDS with routed timing; the project's checks on it |
| `make bench`, `make bench-sim`, `make unit`, `make model-test` | Testbench runs in Verilator and the four-state simulator; unit benches; model and script tests |

A stage is redone when the content of one of its inputs changes, and every run pins its thread count (`THREADS`, default 8; the grade's layout 6). `build/` may be a link to a folder elsewhere. The project needs the installed sign-off command `signoff`, which is the project's sign-off and not part of this repository, and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` lists with their versions, with Verilator, OpenROAD, KLayout, Python 3.11 and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

The specification is `doc/plan.rst`, the interface `doc/interface.rst`, the integration notes `doc/integration.rst`, the release note `doc/release.rst`; `runs/` holds the run table and the record of each run that decided something.
