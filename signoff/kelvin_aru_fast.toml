# Kelvin-ARU sign-off, 1.1 GHz speed grade (release 1.8)

include = ["signoff/kelvin_aru.limits.toml", "signoff/kelvin_aru_fast.limits.toml", "signoff/power_sources.toml",
           "signoff/kelvin_aru.common.toml"]
design = "$build/source/block/design.json"

[vars]
build = "build"

[files]
synth = "$build/fast/synth/kelvin_aru.v"
def = "$build/fast/layout/final.def"
gds = "$build/fast/layout/final.gds"

# The constraints take the period of clk from CLK_PERIOD_PS, and the bounds of one core period
# with it.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "909" }

# The workload runs clk at the grade's period.
[power]
workload = "+test=workload +period_ns=0.909"

# IR sources, written by the grade's power grid stage from the same bump table
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "$build/fast/layout/power_sources.toml"

# A drop-in for the 1.0 GHz block at the chip top: the ports, pin shapes, pin order, outline and
# M8/M9 grid of the frozen layout of release 1.1. The inside is laid out afresh, so no cell, net or
# tree is kept.
[frozen]
start = "$build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]

# The verdict latency bound over every bench run (doc/plan.rst, Verdict latency fix)
[[goal]]
figure = "bench_max_verdict_latency_cycles"
max = 24
