# Kelvin-ARU sign-off, compact derivative revision (release 1.6)

include = ["signoff/kelvin_aru.limits.toml", "signoff/kelvin_aru_compact.limits.toml",
           "signoff/compact_power_sources.toml", "signoff/kelvin_aru.common.toml"]
design = "$build/compact_eco/design.json"

[vars]
build = "build"

# Judge the patched copy and its synthesis against the routed revision.
[files]
synth = "$build/compact_eco/synth/kelvin_aru.v"
def = "$build/compact_eco/metal/final.def"
gds = "$build/compact_eco/metal/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[power]
workload = "+test=workload"

# The revision keeps the derivative's grid, so its sources are those of release 1.5.
[[rebuilt]]
committed = "signoff/compact_power_sources.toml"
built = "$build/compact/layout/power_sources.toml"

# Keep every cell and the supply metals of release 1.5's routed derivative. M7 carries signals as
# well as straps, so only the layers above it and their vias are held.
[frozen]
start = "$build/compact/layout/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

# A metal-only revision
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 14 new nets and the 16 that the patch taps or cuts from a tie cell (runs/halt-1.rst)
[[goal]]
figure = "nets_rerouted"
max = 30

[[goal]]
figure = "router_violations"
max = 0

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

# Within 2 ps, 0.1 mW and 0.05% of release 1.5's derivative (signoff-31)
[[goal]]
figure = "setup_slack_ns"
min = 0.0321
max = 0.0361

[[goal]]
figure = "hold_slack_ns"
min = 0.009
max = 0.0120

[[goal]]
figure = "clock_latency_ns"
min = 0.2377
max = 0.2417

[[goal]]
figure = "clock_skew_ns"
min = 0.0356
max = 0.0396

[[goal]]
figure = "power_mw"
min = 99.47
max = 99.67

[[goal]]
figure = "ir_drop_pct"
min = 1.735
max = 1.835

[[goal]]
figure = "utilisation_pct"
min = 62.916
max = 63.016
