# Bench test seeds of the latency copy kept as listed misses
# seed, test and reason separated by tabs, read by tests/bench/seed_sweep.sh
# No seed is listed. Seed 19 of the inject test, a listed miss of the released benches, passes with
# the draw that eco/verdict_latency_bench.patch fixes (runs/inject-1.rst).
