# Kelvin-ARU

Kelvin-ARU is a checksum-verified all-reduce unit. One unit sits at each scale-up link port of a training accelerator. It adds an upstream partial sum to the local contribution, sixteen BF16 elements a beat, one beat per core clock cycle, and sends the sum downstream. Three checksum trees watch the upstream input, the local input and the output; at the end of each chunk the verdict unit compares the output checksum with the sum of the input checksums against a tolerance taken from the chunk's own exponents, and a flagged chunk is replayed from the held inputs. The block is one flat ASAP7 level, `kelvin_aru`, with about 60,000 standard cells and 14 SRAM macros, timed in a functional and a scan-shift mode, with a power grid fed from package bumps.

Release 1.7 holds three products of one function family: the 1.0 GHz block (219.51 x 146.34 um), now with the verdict latency fix on release 1.3's layout, the 1.1 GHz grade of release 1.4 on the same outline with the function of release 1.2, and the compact derivative at 1.0 GHz (204.12 x 136.08 um) in the metal revision of release 1.6. The fix makes the block meet the 24-cycle bound from a chunk's last beat to its verdict whatever `dn_ready` does: a chunk's last beat is accepted only with output entries for it and every beat ahead, with no wait on the other port, and a replay waits for a chunk whose last beat is in (`doc/interface.rst`, Latency and throughput). It adds 305 cells in free sites and moves or resizes none. The grade and the derivative keep the miss.

![The 1.0 GHz block of release 1.7, 219.5 x 146.3 um, standard cells coloured by unit, the 305 patch cells ringed (rel-12-eco3, release 1.7)](doc/layout.png)

## Targets and results

Sign-off figures come from the whole sign-off run named in each cell; the others from the project's own checks (`make eco3-checks`, `fast-checks`, `compact-eco-checks`) on the same layout. 1.0 GHz: release 1.7, rel-12-eco3, signoff-49, judged at `87caa68` (`runs/release-8.rst`; the same figures as signoff-42 of `runs/eco3-2.rst`). 1.1 GHz: release 1.4, rel-9-fast, signoff-22, judged at `81ad333`. Compact revision: release 1.6, rel-11-compact-eco, signoff-40, judged at `c051536`. Power, leakage and IR drop rest on the SRAM views and are estimates.

| Target | Limit | 1.0 GHz block (1.7) | 1.1 GHz grade (1.4) | Compact revision (1.6) |
|---|---|---|---|---|
| Core clock period | 1.0 ns; the grade <= 0.909 ns | 1.000 ns | 0.909 ns (signoff-22) | 1.000 ns (signoff-40) |
| Setup at SS, 5% OCV, 30 ps uncertainty | >= 0 | +2.9 ps (signoff-49; 1.3: +35.6) | +20.9 ps (signoff-22) | +34.1 ps (signoff-40) |
| Hold at FF, 10 ps uncertainty | >= 0; 9 ps kept for the top | +9.0 ps (signoff-49) | +9.1 ps (signoff-22) | +10.0 ps (signoff-40) |
| Scan shift at 100 MHz, setup at SS | >= 0; 16 chains | +766.6 ps (signoff-49), 16 chains (scan-shift) | +735.8 ps (signoff-22) | +802.9 ps (signoff-40) |
| Clock insertion and skew at SS | <= 350 ps, <= 80 ps | 268.9, 43.6 ps (clock-skew) | 260.7, 54.2 ps (clock-skew) | 267.2, 51.4 ps (clock-skew) |
| SLVT share of standard cells | <= 32% | 6.2% (check-slvt) | 12.4% (check-slvt) | 11.85% (check-slvt) |
| Static IR drop at workload power | <= 2.4% a rail | 2.18% (signoff-49) | 2.33%, 1.89% (signoff-22) | 1.79%, 1.74% (signoff-40) |
| Workload power at SS; leakage | 1.7: within 0.3 mW of 1.3's 97.52 mW | 97.54 mW; 2.44 mW (signoff-49) | 104.76; 3.07 mW (signoff-22) | 99.57; 3.05 mW (signoff-40) |
| Die area | <= 32,124 um2; compact <= 28,250 um2 | 32,123 um2 (signoff-49) | 32,123 um2 (signoff-22) | 27,777 um2 (signoff-40) |
| Utilization, start and routed | 52% start; compact >= 60% | 52.0%, 54.3% (check-utilization) | 52.7%, 54.6% | 60.40%, 62.97% (check-utilization) |
| Port cell to pin | <= 10 um | 4.42 um (port-cells) | 4.58 um (port-cells) | 4.00 um (port-cells) |
| Throughput; port latency, workload | >= 1000 beats/kcycle; <= 8 cycles | 1000; 5 (signoff-49 bench) | 1000; 5 (signoff-22) | 1000; 5 (signoff-40) |
| Verdict latency, workload; worst over every run and the sweeps | <= 24 cycles | 17; 17 over all bench runs (signoff-49), 17 over 300 seeds at `LANES` 16 and 20 at 8 (eco3-sweep) | 17; up to 29 under back pressure, missed | 17; up to 29 under back pressure, missed |
| Kept from the start layout | 1.7: 1.3's ports, pins, outline, clock tree, V7 to M9; no cell moved or resized | kept; 305 cells added, 0 removed, moved or resized (signoff-49 frozen, goals) | kept (signoff-22 frozen) | kept; 0 cells changed, 30 nets (signoff-40) |
| Overflow; router violations; signal layers | 0; 0; M1 to M7 | 0; 0; M2 to M7 (signoff-49) | 0; 0; M2 to M7 (signoff-22) | 0; 0; M2 to M7 (signoff-40) |
| Verdict | SIGNOFF PASS | OPEN, 30 passed, equiv open (signoff-49) | PASS, 31 passed (signoff-22, release-5) | PASS, 31 passed (signoff-40, release-7) |

## Closed and open

- Closed: the verdict latency fix on the 1.0 GHz block, with every bench run, both 300-seed sweeps and the workload's throughput and port latency met, its patch netlist proved equal to the patched synthesis (`make eco3-netlist`), timing met in both modes at SS and FF; the RTL and block outline (frozen at `776adba`); releases 1.1 to 1.6 rebuilt byte for byte by release 1.7's `make signoff` (`runs/release-8.rst`), every level signed off in one run but the 1.7 level's equiv.
- Open: sign-off's equivalence engine leaves 14 registers of the output tolerance unit, outside the patch, undecided on the 1.7 level (`signoff/pending`, a `tool:` row; the equivalence tool's own proof stands in), so the level is SIGNOFF OPEN and its release run failed on that item (release-8); 4 of the 34 mutants of the fix's logic survive (`doc/verification.rst`); the grade and the derivative keep the latency miss; that `make signoff` exited 1, because the layout lane stopped on the mutant target's five survivors, which `f6986d3` then listed with their reasons; the grade keeps 0.07% of IR drop; DRC is sampled, no antenna rules, SRAM figures are estimates. Details in `doc/release.rst` (Open items).

## Building and testing

The test command is `make test`, which CI runs (`.ci/run`): the sign-off command's lock, design, bench, coverage and mutant checks, the design and bench checks of the ECO, grade, derivative, revision and verdict latency configurations, the testbench in the four-state simulator, the revision's and the latency level's unit benches, testbenches and four-state runs (two of the revision's listed misses), the model and script tests, synthesis and placement of the 1.0 GHz block, the equivalence proof of the placed netlist, the early sign-off and the floorplan and scan check. It took 704 s of steps on 4 threads for a clean clone of `f6986d3`, beside the release run (17 passed, 0 failed).

| Target | What it builds or runs |
|---|---|
| `make signoff` | From the sources, every level in one run: the 1.1 layout and its checks and views (`build/frozen/`), the 1.2 and 1.3 ECOs (views of 1.3 in `build/handoff`), the 1.1 GHz grade (`build/fast/handoff`), the compact derivative (`build/compact/handoff`), its metal revision (`build/compact_eco/handoff`, with the mask list) and the verdict latency level (`build/eco3/handoff`), one whole sign-off at a time, with each run's time and memory at the end |
| `make release`, `compact-eco-release`, `compact-release`, `fast-release`, `eco2-release` | The release run of the verdict latency level, the revision, the derivative, the grade and release 1.3 |
| `make eco3`, `eco3-timing`, `eco3-sweep`, `eco3-netlist-sweep`, `eco3-signoff`, `eco3-checks`, `eco3-handoff` | The latency level's benches, mutants, patch proof and layout; its timing against 1.3; the sweeps on the RTL and the netlist; its sign-off run, checks and views |
| `make compact-eco`, `compact-eco-timing`, `compact-eco-signoff`, `compact-eco-checks`, `compact-eco-handoff` | The revision's benches, mutants, metal stage and mask list; its timing against 1.5; its sign-off run, checks and views |
| `make compact`, `make fast`, `make eco1`, `make eco2` and their `-signoff`, `-checks`, `-handoff` | The derivative, the grade and the two ECOs of the 1.0 GHz block |
| `make gds final-timing`, `make checks` | The 1.1 layout to GDS with routed timing; the project's checks on it |
| `make bench`, `make bench-sim`, `make unit`, `make model-test`, `make backpressure-sweep` | Testbench runs in Verilator and the four-state simulator; unit benches; model and script tests; the back-pressure test over 300 seeds |

A stage is redone when the content of one of its inputs changes, and every run pins its thread count (`THREADS`, default 8; the grade's and the derivative's layouts 6, the revision's and the latency level's stages 8). `build/` may be a link to a folder elsewhere. The project needs the installed sign-off command `signoff`, which is the project's sign-off and not part of this repository, and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` lists with their versions, with Verilator, OpenROAD, KLayout, Python 3.11, GNU time and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

The specification is `doc/plan.rst`, the interface `doc/interface.rst`, the integration notes `doc/integration.rst`, the release note `doc/release.rst`; `runs/` holds the run table and the record of each run that decided something.
