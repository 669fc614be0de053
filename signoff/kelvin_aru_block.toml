# Kelvin-ARU sign-off, 1.0 GHz block (release 1.8)

include = ["signoff/kelvin_aru.limits.toml", "signoff/power_sources.toml", "signoff/kelvin_aru.common.toml", "signoff/kelvin_aru.1ghz.toml"]
design = "$build/source/block/design.json"

[vars]
build = "build"

[files]
synth = "$build/block/synth/kelvin_aru.v"
def = "$build/block/recovery/final.def"
gds = "$build/block/recovery/final.gds"

# IR sources, written by the block's power grid stage from the bump table
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "$build/block/layout/power_sources.toml"

# A drop-in for the 1.0 GHz block of every earlier release at the chip top: the ports, pin shapes,
# pin order, outline and M8/M9 grid of the frozen layout of release 1.1. The inside is laid out
# afresh, so no cell, net or tree is kept.
[frozen]
start = "$build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]

# The verdict latency bound over every bench run (doc/plan.rst, Verdict latency fix)
[[goal]]
figure = "bench_max_verdict_latency_cycles"
max = 24
