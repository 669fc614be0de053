# Kelvin-ARU

Kelvin-ARU is a checksum-verified all-reduce unit. One unit sits at each scale-up link port of a training accelerator. It adds an upstream partial sum to the local contribution, sixteen BF16 elements a beat, one beat per core clock cycle, and sends the sum downstream. Three checksum trees watch the upstream input, the local input and the output; at the end of each chunk the verdict unit compares the output checksum with the sum of the input checksums against a tolerance taken from the chunk's own exponents, and a flagged chunk is replayed from the held inputs. The block is one flat ASAP7 level, `kelvin_aru`, with about 60,000 standard cells and 14 SRAM macros, timed in a functional and a scan-shift mode, with a power grid fed from package bumps.

Release 1.8 holds three products of one function: the 1.0 GHz block (219.51 x 146.34 um), the 1.1 GHz grade on the same outline and the compact derivative at 1.0 GHz (204.12 x 136.08 um), which also reports the halt cause in `STATUS`. Each is laid out afresh from a patched copy of the frozen RTL and signed off on its own. The release mends two faults on every product. An access that the APB side completes after `presetn` falls but before its own synchronized reset rises now returns its read data and `apb_pslverr`, where the core side had already cleared its answer. The grade and the derivative now meet the 24-cycle bound from a chunk's last beat to its verdict whatever the link and `dn_ready` do, with the admission rule that the 1.0 GHz block has had since release 1.7 (`doc/interface.rst`, Latency and throughput). The block keeps release 1.3's power recovery, and each product keeps at least 9.7 ps of hold at FF.

![The 1.0 GHz block of release 1.8, 219.5 x 146.3 um, standard cells coloured by unit (layout block-3)](doc/layout.png)

## Targets and results

Sign-off figures come from the whole sign-off run named in each cell, of the build that `make signoff` made from a clean checkout of `4fca02a` (rel-14, `runs/release-10.rst`); all 102 figures of each report equal those of the development runs with `--record` (signoff-63, signoff-61, signoff-62, `runs/products-1.rst`) but the simulation time. The others from the project's own checks (`make block-checks`, `fast-checks`, `compact-checks`) on the same layouts (block-3, fast-4, compact-5). Power, leakage and IR drop rest on the SRAM views and are estimates.

| Target | Limit | 1.0 GHz block | 1.1 GHz grade | Compact derivative |
|---|---|---|---|---|
| Core clock period | 1.0 ns; the grade <= 0.909 ns | 1.000 ns | 0.909 ns | 1.000 ns |
| Setup at SS, 5% OCV, 30 ps uncertainty | >= 0 | +36.6 ps (signoff-64) | +19.9 ps (signoff-65) | +27.7 ps (signoff-66) |
| Hold at FF, 10 ps uncertainty | >= 0; 9 ps kept for the top | +9.7 ps | +9.9 ps | +10.1 ps |
| Scan shift at 100 MHz, setup at SS | >= 0; 16 chains | +766.2 ps, 16 chains (scan-shift) | +746.7 ps, 16 chains | +819.8 ps, 16 chains |
| Clock insertion and skew at SS | <= 350 ps, <= 80 ps | 257.8, 45.5 ps (clock-skew) | 258.3, 50.5 ps | 272.7, 50.3 ps |
| SLVT share of standard cells | <= 32% | 4.67% (check-slvt) | 16.25% | 6.96% |
| Static IR drop at workload power | <= 2.4% a rail | 2.16% | 2.32% | 1.78% |
| Workload power at SS; leakage | none; release 1.7.1: 97.54 mW | 97.09 mW; 2.37 mW | 104.86 mW; 3.24 mW | 99.49 mW; 2.91 mW |
| Die area | <= 32,124 um2; compact <= 28,250 um2 | 32,123 um2 | 32,123 um2 | 27,777 um2 |
| Utilization, start and routed | 52% start; compact >= 60% | 52.16%, 54.24% (check-utilization) | 52.74%, 54.64% | 60.39%, 63.43% |
| Port cell to pin | <= 10 um | 8.31 um (port-cells) | 5.61 um | 2.97 um |
| Throughput; port latency, workload | >= 1000 beats/kcycle; <= 8 cycles | 1000; 5 | 1000; 5 | 1000; 5 |
| Verdict latency, workload; largest over all bench runs | <= 24 cycles | 17; 17 | 17; 17 | 17; 17 |
| Verdict latency, port-level and sweep runs | <= 24 cycles | 16 held link, 17 under back pressure (`make block-bench`); 17 over 300 seeds at `LANES` 16 (`block-sweep`) | the block's copy | 16, 17 (`compact-bench`); 17 over 300 seeds (`compact-sweep`) |
| Kept from release 1.1's layout | ports, pin order; block and grade also pins, outline, M8 to M9 | kept (frozen) | kept (frozen) | kept (frozen) |
| Overflow; router violations; signal layers | 0; 0; M1 to M7 | 0; 0; M2 to M7 | 0; 0; M2 to M7 | 0; 0; M2 to M7 |
| Verdict | SIGNOFF PASS | PASS, 30 passed, lock not applicable in the clone (signoff-64; lock passed in signoff-63) | PASS, 31 passed (signoff-65) | PASS, 31 passed (signoff-66) |

## Closed and open

- Closed: the APB answer in the window between the fall of `presetn` and the APB side's own reset, on every product (`eco/apb_reset.patch`); the verdict bound on the grade and the derivative (`eco/verdict_latency.patch` on their copies); both shown by port-level testbenches that fail on the released copies as listed and pass on the products' (`make mend-tests`, `block-bench`, `compact-bench`); the three products signed off and rebuilt by one `make signoff` from a clean checkout, which exited 0 with every lane passed (signoff-64 to signoff-66, `runs/release-10.rst`), and by `make release` in the same build (three release runs, SIGNOFF PASS, 31 passed each); the RTL and block outline (frozen at `776adba`).
- Open: at `LANES` 8, which no product uses, the admission testbench keeps its two listed misses (a step-0 chunk held behind a retry reaches 25 cycles by the sums), and the back-pressure sweep's `stall_last` test runs out of its 60,000-cycle watchdog while still progressing; the mutant `up_single_one_short` of the latency fix survives; the port-level back-pressure test reaches 17 cycles, not the worst-case sums; the block's timing models read some single ports up to 4.6 ps better in setup than flat timing; the derivative's bench runs the special test at seed 1 chained behind a halt cause test in place of the released unseeded run; DRC is sampled, there are no antenna rules, and the SRAM figures are estimates. Details in `doc/release.rst` (Open items).
- The ECO scripts and make includes of releases 1.2, 1.3, 1.6 and 1.7 (`mk/eco.mk`, `mk/eco2.mk`, `mk/compact_eco.mk`, `mk/eco3.mk`, their scripts in `eco/` and their sign-off configurations) are outside the build and CI. They run at `b84f502`, whose `make signoff` rebuilds releases 1.1 to 1.7.1.

## Building and testing

The test command is `make test`, which CI runs (`.ci/run`): the sign-off command's lock, design, bench, coverage and mutant checks on the frozen RTL, the design and bench checks of the block's, the grade's and the derivative's configurations, the testbench in the four-state simulator, each copy's unit benches, admission testbench (with its two listed misses at `LANES` 8), port-level testbenches, top-level runs and four-state runs, the port-level testbenches on the released copies with their listed failures, the model and script tests, synthesis and placement of the frozen design, the equivalence proof of the placed netlist, the early sign-off and the floorplan and scan check. It took 923 s of steps on 4 threads for a clean clone of `9f0e336`, beside the release build (14 passed, 0 failed).

| Target | What it builds or runs |
|---|---|
| `make signoff` | From the sources, in one run: the frozen layout of release 1.1 (the start of every product's frozen check), the 1.0 GHz block, the grade and the derivative, each product's whole sign-off one at a time, the block's benches, mutants and seed sweeps, and each product's checks and views (`build/block/handoff`, `build/fast/handoff`, `build/compact/handoff`), with each run's time and memory at the end |
| `make release` | The release run of the three products (`block-release`, `fast-release`, `compact-release`) |
| `make block`, `block-recovery`, `block-signoff`, `block-checks`, `block-handoff`, `block-clock-table`, `block-picture` | The block's layout with its power recovery, its sign-off run, checks, views, clock table and picture |
| `make fast`, `compact` and their `-signoff`, `-checks`, `-handoff`, `-clock-table` | The grade and the derivative |
| `make block-bench`, `compact-bench`, `block-mutants`, `compact-mutants`, `mend-tests` | Each copy's benches, the verdict latency mutants on the block's copy (with the proof of the equivalent one), the halt cause mutants on the derivative's, and the port-level testbenches on the released copies |
| `make block-sweep`, `compact-sweep`, `block-inject-sweep`, `block-special-sweep`, `compact-inject-sweep`, `compact-special-sweep` | The back-pressure, inject and special tests over 300 seeds on each copy, with their listed misses |
| `make gds final-timing`, `make checks` | The frozen layout of release 1.1 to GDS with routed timing; the project's checks on it |
| `make bench`, `make bench-sim`, `make unit`, `make model-test`, `make backpressure-sweep`, `inject-sweep`, `special-sweep` | Testbench runs of the frozen RTL in Verilator and the four-state simulator; unit benches; model and script tests; seed sweeps of the released benches |

A stage is redone when the content of one of its inputs changes, and every run pins its thread count (`THREADS`, default 8; the grade's and the derivative's layouts 6, the block's layout and recovery 8). `build/` may be a link to a folder elsewhere. The project needs the installed sign-off command `signoff`, which is the project's sign-off and not part of this repository, and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` lists with their versions, with Verilator, OpenROAD, KLayout, Yosys and SymbiYosys (the mutant proof of `make block-mutants`), Python 3.11, GNU time, patch and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

The specification is `doc/plan.rst`, the interface `doc/interface.rst`, the integration notes `doc/integration.rst`, the release note `doc/release.rst`; `runs/` holds the run table and the record of each run that decided something.
