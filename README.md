# Kelvin-ARU

Kelvin-ARU is a checksum-verified all-reduce unit. One unit sits at each scale-up link port of a training accelerator. It adds an upstream partial sum to the local contribution, sixteen BF16 elements a beat, one beat per core clock cycle, and sends the sum downstream. Three checksum trees watch the upstream input, the local input and the output; at the end of each chunk the verdict unit compares the output checksum with the sum of the input checksums against a tolerance taken from the chunk's own exponents, and a flagged chunk is replayed from the held inputs. The block is one flat ASAP7 level, `kelvin_aru`, with about 60,000 standard cells and 14 SRAM macros, timed in a functional and a scan-shift mode, with a power grid fed from package bumps.

Release 1.7.1 holds three products of one function family: the 1.0 GHz block (219.51 x 146.34 um) with the verdict latency fix of release 1.7 on release 1.3's layout, now signed off, the 1.1 GHz grade of release 1.4 on the same outline with the function of release 1.2, and the compact derivative at 1.0 GHz (204.12 x 136.08 um) in the metal revision of release 1.6. The fix makes the block meet the 24-cycle bound from a chunk's last beat to its verdict whatever `dn_ready` does: a chunk's last beat is accepted only with output entries for it and every beat ahead, with no wait on the other port, and a replay waits for a chunk whose last beat is in (`doc/interface.rst`, Latency and throughput). It adds 305 cells in free sites and moves or resizes none. Release 1.7.1 changes no layout: it signs the level off (the latency copy is synthesized with release 1.1's operator choices, so that sign-off's equivalence check decides every register), kills three more mutants of the fix and proves a fourth equivalent, and traces the inject test's seed 19 to the bench's draw. The grade and the derivative keep the miss.

![The 1.0 GHz block of release 1.7.1, 219.5 x 146.3 um, standard cells coloured by unit, the 305 patch cells ringed (drawn from rel-12-eco3 of release 1.7, whose routed DEF rel-13-eco3 equals byte for byte)](doc/layout.png)

## Targets and results

Sign-off figures come from the whole sign-off run named in each cell; the others from the project's own checks (`make eco3-checks`, `fast-checks`, `compact-eco-checks`) on the same layout. 1.0 GHz: release 1.7.1, rel-13-eco3, signoff-58, judged at `7247535` in the build that `make signoff` made from `edca13b` (`runs/release-9.rst`; the same figures as signoff-50 of `runs/equiv-1.rst`). 1.1 GHz: release 1.4, rel-9-fast, signoff-22, judged at `81ad333`. Compact revision: release 1.6, rel-11-compact-eco, signoff-40, judged at `c051536`. Power, leakage and IR drop rest on the SRAM views and are estimates.

| Target | Limit | 1.0 GHz block (1.7.1) | 1.1 GHz grade (1.4) | Compact revision (1.6) |
|---|---|---|---|---|
| Core clock period | 1.0 ns; the grade <= 0.909 ns | 1.000 ns | 0.909 ns (signoff-22) | 1.000 ns (signoff-40) |
| Setup at SS, 5% OCV, 30 ps uncertainty | >= 0 | +2.9 ps (signoff-58; 1.3: +35.6) | +20.9 ps (signoff-22) | +34.1 ps (signoff-40) |
| Hold at FF, 10 ps uncertainty | >= 0; 9 ps kept for the top | +9.0 ps (signoff-58) | +9.1 ps (signoff-22) | +10.0 ps (signoff-40) |
| Scan shift at 100 MHz, setup at SS | >= 0; 16 chains | +766.6 ps (signoff-58), 16 chains (scan-shift) | +735.8 ps (signoff-22) | +802.9 ps (signoff-40) |
| Clock insertion and skew at SS | <= 350 ps, <= 80 ps | 268.9, 43.6 ps (clock-skew) | 260.7, 54.2 ps (clock-skew) | 267.2, 51.4 ps (clock-skew) |
| SLVT share of standard cells | <= 32% | 6.2% (check-slvt) | 12.4% (check-slvt) | 11.85% (check-slvt) |
| Static IR drop at workload power | <= 2.4% a rail | 2.18% (signoff-58) | 2.33%, 1.89% (signoff-22) | 1.79%, 1.74% (signoff-40) |
| Workload power at SS; leakage | 1.7: within 0.3 mW of 1.3's 97.52 mW | 97.54 mW; 2.44 mW (signoff-58) | 104.76; 3.07 mW (signoff-22) | 99.57; 3.05 mW (signoff-40) |
| Die area | <= 32,124 um2; compact <= 28,250 um2 | 32,123 um2 (signoff-58) | 32,123 um2 (signoff-22) | 27,777 um2 (signoff-40) |
| Utilization, start and routed | 52% start; compact >= 60% | 52.0%, 54.3% (check-utilization) | 52.7%, 54.6% | 60.40%, 62.97% (check-utilization) |
| Port cell to pin | <= 10 um | 4.42 um (port-cells) | 4.58 um (port-cells) | 4.00 um (port-cells) |
| Throughput; port latency, workload | >= 1000 beats/kcycle; <= 8 cycles | 1000; 5 (signoff-58 bench) | 1000; 5 (signoff-22) | 1000; 5 (signoff-40) |
| Verdict latency, workload; worst over every run and the sweeps | <= 24 cycles | 17; 17 over all bench runs (signoff-58), 17 over 300 seeds at `LANES` 16 and 20 at 8 (eco3-sweep); by the sums 22 at `LANES` 16 and 25 at 8, missed there (admission testbench) | 17; up to 29 under back pressure, missed | 17; up to 29 under back pressure, missed |
| Kept from the start layout | 1.7: 1.3's ports, pins, outline, clock tree, V7 to M9; no cell moved or resized | kept; 305 cells added, 0 removed, moved or resized (signoff-58 frozen, goals) | kept (signoff-22 frozen) | kept; 0 cells changed, 30 nets (signoff-40) |
| Overflow; router violations; signal layers | 0; 0; M1 to M7 | 0; 0; M2 to M7 (signoff-58) | 0; 0; M2 to M7 (signoff-22) | 0; 0; M2 to M7 (signoff-40) |
| Verdict | SIGNOFF PASS | PASS, 31 passed (signoff-58, release-9) | PASS, 31 passed (signoff-22, release-5) | PASS, 31 passed (signoff-40, release-7) |

## Closed and open

- Closed: the verdict latency level signed off, with sign-off's equivalence check deciding every register after the latency copy took release 1.1's operator choices (`runs/equiv-1.rst`); 33 of the fix's 34 mutants killed or proved equivalent (`runs/mutants-2.rst`); the inject test's seed 19 traced to the bench's draw, fixed in the latency copy's bench and listed as a miss of the released benches (`runs/inject-1.rst`); releases 1.1 to 1.7 rebuilt byte for byte by one `make signoff` (`runs/release-9.rst`), which signed off 1.1 to 1.6; the RTL and block outline (frozen at `776adba`).
- Open: the mutant `up_single_one_short` survives (it relaxes a bound that the entry rule does not need, and no check tells it apart); at `LANES` 8 the admission testbench shows a step-0 chunk held behind a retry one cycle late into the lanes, 25 cycles by the sums against 24, kept as two listed misses (the product's `LANES` 16 keeps 2 cycles); setup at SS keeps +2.9 ps; the grade and the derivative keep the latency miss, and the released benches keep inject seed 19 as a listed miss; that `make signoff` exited 1, because the 1.7 level's synthesis took the patch proof's RVT views and its equivalence check failed (signoff-57); after the fix (`7247535`) the level was signed off in the same build (signoff-58), and no whole `make signoff` has run at that commit; the grade keeps 0.07% of IR drop; DRC is sampled, no antenna rules, SRAM figures are estimates. Details in `doc/release.rst` (Open items).

## Building and testing

The test command is `make test`, which CI runs (`.ci/run`): the sign-off command's lock, design, bench, coverage and mutant checks, the design and bench checks of the ECO, grade, derivative, revision and verdict latency configurations, the testbench in the four-state simulator, the revision's and the latency level's unit benches (the latency level's admission testbench at both lane counts, with its two listed misses at `LANES` 8), testbenches and four-state runs (two of the revision's listed misses), the model and script tests, synthesis and placement of the 1.0 GHz block, the equivalence proof of the placed netlist, the early sign-off and the floorplan and scan check. It took 984 s of steps on 4 threads for a clean clone of `edca13b`, beside the release run (17 passed, 0 failed).

| Target | What it builds or runs |
|---|---|
| `make signoff` | From the sources, every level in one run: the 1.1 layout and its checks and views (`build/frozen/`), the 1.2 and 1.3 ECOs (views of 1.3 in `build/handoff`), the 1.1 GHz grade (`build/fast/handoff`), the compact derivative (`build/compact/handoff`), its metal revision (`build/compact_eco/handoff`, with the mask list) and the verdict latency level (`build/eco3/handoff`), one whole sign-off at a time, with each run's time and memory at the end |
| `make release`, `compact-eco-release`, `compact-release`, `fast-release`, `eco2-release` | The release run of the verdict latency level, the revision, the derivative, the grade and release 1.3 |
| `make eco3`, `eco3-timing`, `eco3-sweep`, `eco3-netlist-sweep`, `eco3-cones`, `eco3-signoff`, `eco3-checks`, `eco3-handoff` | The latency level's benches, mutants (with the proof of the equivalent one), patch proof and layout; its timing against 1.3; the sweeps on the RTL and the netlist; the adder cones behind its equivalence check; its sign-off run, checks and views |
| `make compact-eco`, `compact-eco-timing`, `compact-eco-signoff`, `compact-eco-checks`, `compact-eco-handoff` | The revision's benches, mutants, metal stage and mask list; its timing against 1.5; its sign-off run, checks and views |
| `make compact`, `make fast`, `make eco1`, `make eco2` and their `-signoff`, `-checks`, `-handoff` | The derivative, the grade and the two ECOs of the 1.0 GHz block |
| `make gds final-timing`, `make checks` | The 1.1 layout to GDS with routed timing; the project's checks on it |
| `make bench`, `make bench-sim`, `make unit`, `make model-test`, `make backpressure-sweep`, `inject-sweep`, `special-sweep`, `eco3-inject-sweep`, `eco3-special-sweep` | Testbench runs in Verilator and the four-state simulator; unit benches; model and script tests; the back-pressure, inject and special tests over 300 seeds, on the released RTL and the latency copy, with their listed misses |

A stage is redone when the content of one of its inputs changes, and every run pins its thread count (`THREADS`, default 8; the grade's and the derivative's layouts 6, the revision's and the latency level's stages 8). `build/` may be a link to a folder elsewhere. The project needs the installed sign-off command `signoff`, which is the project's sign-off and not part of this repository, and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` lists with their versions, with Verilator, OpenROAD, KLayout, Yosys and SymbiYosys (the mutant proof of `make eco3-mutants`), Python 3.11, GNU time and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

The specification is `doc/plan.rst`, the interface `doc/interface.rst`, the integration notes `doc/integration.rst`, the release note `doc/release.rst`; `runs/` holds the run table and the record of each run that decided something.
