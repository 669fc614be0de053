# Kelvin-ARU

Kelvin-ARU is a checksum-verified all-reduce unit. One unit sits at each scale-up link port of a training accelerator. It adds an upstream partial sum to the local contribution, sixteen BF16 elements a beat, one beat per core clock cycle, and sends the sum downstream. Three checksum trees watch the upstream input, the local input and the output; at the end of each chunk the verdict unit compares the output checksum with the sum of the input checksums against a tolerance taken from the chunk's own exponents, and a flagged chunk is replayed from the held inputs. The block is one flat ASAP7 level, `kelvin_aru`, with about 60,000 standard cells and 14 SRAM macros, timed in a functional and a scan-shift mode, with a power grid fed from package bumps.

Release 1.6 holds three products of one function family: the 1.0 GHz block of release 1.3 (219.51 x 146.34 um) and the 1.1 GHz grade of release 1.4 on the same outline, both with the function of release 1.2, and the compact derivative at 1.0 GHz (204.12 x 136.08 um) in its first metal revision. The revision adds `STATUS.HALT_FAILED` and `STATUS.HALT_PARITY`, which say which event halted the unit; against release 1.5's derivative it changes only routing: 16 of the 624 spare cells take the new logic, 30 nets are routed, no cell is added, removed, moved or resized, and the masks M1 to M7 and V1 to V6 change. Both bits read 0 on the other products.

![The compact derivative's metal revision, 204.1 x 136.1 um, standard cells coloured by unit, spare cells magenta, the 16 used spares ringed (rel-11-compact-eco, release 1.6)](doc/layout.png)

## Targets and results

Sign-off figures come from the whole sign-off run named in each cell; the others from the project's own checks (`make eco2-checks`, `fast-checks`, `compact-eco-checks`) on the same layout. 1.0 GHz: release 1.3, rel-8-eco2, signoff-17, judged at `59e8840`. 1.1 GHz: release 1.4, rel-9-fast, signoff-22, judged at `81ad333`. Compact revision: release 1.6, rel-11-compact-eco, signoff-40, judged at `c051536`; release 1.6's `make signoff` rebuilt the other levels byte for byte (`runs/release-7.rst`). Power, leakage and IR drop rest on the SRAM views and are estimates.

| Target | Limit | 1.0 GHz block (1.3) | 1.1 GHz grade (1.4) | Compact revision (1.6) |
|---|---|---|---|---|
| Core clock period | 1.0 ns; the grade <= 0.909 ns | 1.000 ns | 0.909 ns (signoff-22) | 1.000 ns (signoff-40) |
| Setup at SS, 5% OCV, 30 ps uncertainty | >= 0 | +35.6 ps (signoff-17) | +20.9 ps (signoff-22) | +34.1 ps (signoff-40) |
| Hold at FF, 10 ps uncertainty | >= 0; 9 ps kept for the top | +9.0 ps (signoff-17) | +9.1 ps (signoff-22) | +10.0 ps (signoff-40) |
| Scan shift at 100 MHz, setup at SS | >= 0; 16 chains | +766.6 ps (signoff-17) | +735.8 ps (signoff-22) | +802.9 ps (signoff-40), used spare flops on their chains (scan-shift) |
| Clock insertion and skew at SS | <= 350 ps, <= 80 ps | 268.9, 43.6 ps (clock-skew) | 260.7, 54.2 ps (clock-skew) | 267.2, 51.4 ps (clock-skew) |
| SLVT share of standard cells | <= 32% | 6.1% (check-slvt) | 12.4% (check-slvt) | 11.85% (check-slvt) |
| Static IR drop at workload power | <= 2.4% a rail | 2.18% VDD, 1.78% VSS (signoff-17) | 2.33%, 1.89% (signoff-22) | 1.79%, 1.74% (signoff-40) |
| Workload power at SS; leakage | | 97.52 mW; 2.43 mW (signoff-17) | 104.76; 3.07 mW (signoff-22) | 99.57; 3.05 mW (signoff-40) |
| Die area | <= 32,124 um2; compact <= 28,250 um2 | 32,123 um2 (signoff-17) | 32,123 um2 (signoff-22) | 27,777 um2 (signoff-40) |
| Utilization, start and routed | 52% start; compact >= 60%; grade as synthesized | 52.0%, 54.2% (check-utilization) | 52.7%, 54.6% | 60.40%, 62.97% (check-utilization) |
| Port cell to pin | <= 10 um | 4.42 um (port-cells) | 4.58 um (port-cells) | 4.00 um (port-cells) |
| Throughput; port and verdict latency | >= 1000 beats/kcycle; <= 8, <= 24 cycles | 1000; 5, 17 (signoff-17 bench) | 1000; 5, 17 (signoff-22) | 1000; 5, 17 (signoff-40); up to 29 under back pressure, open |
| Kept from the start layout | 1.3, 1.4: 1.2's pins, outline, M8 to M9; 1.6: 1.5's base layers too | kept (signoff-17 frozen) | kept (signoff-22 frozen) | base layers, ports, pins, pin order, outline, clock tree, V7 to M9 kept; 0 cells changed, 30 nets (signoff-40 frozen) |
| Hold at FF of the revision's new paths | >= 9 ps | | | +40.4 ps (compact-eco-timing) |
| Overflow; router violations; signal layers | 0; 0; M1 to M7 | 0; 0; M2 to M7 (signoff-17) | 0; 0; M2 to M7 (signoff-22) | 0; 0; M2 to M7 (signoff-40) |
| Verdict | SIGNOFF PASS | PASS, 31 passed (signoff-17, release-4) | PASS, 31 passed (signoff-22, release-5) | PASS, 31 passed (signoff-40, release-7) |

## Closed and open

- Closed: the RTL and block outline (frozen at `776adba`); releases 1.1 to 1.5 rebuilt byte for byte by release 1.6's `make signoff`, every level signed off in one run; the metal revision signed off with its targets; `signoff/pending` empty.
- Open: the verdict latency bound of 24 cycles is missed under some back-pressure patterns in every product (17 of 300 seeds, up to 29 cycles, `runs/latency-1.rst`; the RTL is locked), and two four-state runs of the revision's benches stay in as listed misses; the grade keeps 0.07% of IR drop and 20.9 ps of setup; release 1.3's 5% power aim is missed; DRC is sampled, no antenna rules, SRAM figures are estimates. Details in `doc/release.rst` (Open items).

## Building and testing

The test command is `make test`, which CI runs (`.ci/run`): the sign-off command's lock, design, bench, coverage and mutant checks, the design and bench checks of the ECO, grade, derivative and revision configurations, the testbench in the four-state simulator, the revision's unit benches, testbench and four-state runs (two of them listed misses), the model and script tests, synthesis and placement of the 1.0 GHz block, the equivalence proof of the placed netlist, the early sign-off and the floorplan and scan check. It took 710 s of steps on 6 threads for a clean clone of `03abdda`, beside the release build.

| Target | What it builds or runs |
|---|---|
| `make signoff` | From the sources, every level in one run: the 1.1 layout and its checks and views (`build/frozen/`), the 1.2 and 1.3 ECOs (views of 1.3 in `build/handoff`), the 1.1 GHz grade (`build/fast/handoff`), the compact derivative (`build/compact/handoff`) and its metal revision (`build/compact_eco/handoff`, with the mask list), one whole sign-off at a time, with each run's time and memory at the end |
| `make release`, `compact-release`, `fast-release`, `eco2-release` | The release run of the revision, of the derivative, of the grade and of the 1.0 GHz block |
| `make compact-eco`, `compact-eco-timing`, `compact-eco-signoff`, `compact-eco-checks`, `compact-eco-handoff` | The revision's benches, mutants, metal stage and mask list; its timing against 1.5; its sign-off run, checks and views |
| `make compact`, `make fast`, `make eco1`, `make eco2` and their `-signoff`, `-checks`, `-handoff` | The derivative, the grade and the two ECOs of the 1.0 GHz block |
| `make gds final-timing`, `make checks` | The 1.1 layout to GDS with routed timing; the project's checks on it |
| `make bench`, `make bench-sim`, `make unit`, `make model-test`, `make backpressure-sweep` | Testbench runs in Verilator and the four-state simulator; unit benches; model and script tests; the back-pressure test over 300 seeds |

A stage is redone when the content of one of its inputs changes, and every run pins its thread count (`THREADS`, default 8; the grade's and the derivative's layouts 6, the revision's stage 8). `build/` may be a link to a folder elsewhere. The project needs the installed sign-off command `signoff`, which is the project's sign-off and not part of this repository, and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` lists with their versions, with Verilator, OpenROAD, KLayout, Python 3.11, GNU time and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

The specification is `doc/plan.rst`, the interface `doc/interface.rst`, the integration notes `doc/integration.rst`, the release note `doc/release.rst`; `runs/` holds the run table and the record of each run that decided something.
