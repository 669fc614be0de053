# Kelvin-ARU sign-off, compact derivative (release 1.8)

include = ["signoff/kelvin_aru.limits.toml", "signoff/kelvin_aru_compact.limits.toml",
           "signoff/compact_power_sources.toml", "signoff/kelvin_aru.common.toml"]
design = "$build/source/compact/design.json"

[vars]
build = "build"

[files]
synth = "$build/compact/synth/kelvin_aru.v"
def = "$build/compact/layout/final.def"
gds = "$build/compact/layout/final.gds"

# The block's modes at the specification's 1000 ps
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

# IR sources, written by the derivative's power grid stage from its own bump table
[[rebuilt]]
committed = "signoff/compact_power_sources.toml"
built = "$build/compact/layout/power_sources.toml"

# The same ports and pin order as the frozen layout of release 1.1; the outline and the pin
# positions are the derivative's own, so pins, outline and the M8/M9 shapes are not kept.
[frozen]
start = "$build/layout/final.def"
keep = ["ports", "pin_order"]

# The verdict latency bound over every bench run (doc/plan.rst, Verdict latency fix)
[[goal]]
figure = "bench_max_verdict_latency_cycles"
max = 24
