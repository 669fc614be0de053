# Kelvin-ARU sign-off, ECO 3 (release 1.7)

# Judge the copy with the counter clear patch and the latency fix, against the patched layout of
# release 1.3.
include = ["signoff/kelvin_aru.limits.toml", "signoff/power_sources.toml", "signoff/kelvin_aru.common.toml", "signoff/kelvin_aru.1ghz.toml"]
design = "$build/eco3/design.json"

[vars]
build = "build"

[files]
synth = "$build/eco3/synth/kelvin_aru.v"
def = "$build/eco3/layout/final.def"
gds = "$build/eco3/layout/final.gds"

# The start is release 1.3's layout as make rebuilds it. Its cells stay where they are, with the
# ports, the pins, the clock tree and the supply metals above M7.
[frozen]
start = "$build/eco2/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

# ECO targets (doc/plan.rst, Verdict latency fix): the patch's 305 cells are added in free sites, and no cell
# of release 1.3 is removed, moved or resized.
[[goal]]
figure = "cells_added"
max = 305

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "bench_max_verdict_latency_cycles"
max = 24

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.009

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.009

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.0

[[goal]]
figure = "ir_drop_pct"
max = 2.4

[[goal]]
figure = "router_violations"
max = 0

# Within 0.3 mW of release 1.3's 97.52 mW at SS (runs/signoff.csv)
[[goal]]
figure = "power_mw"
min = 97.22
max = 97.82
