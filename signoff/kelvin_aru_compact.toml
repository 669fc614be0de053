# Kelvin-ARU sign-off, compact derivative (release 1.5)

include = ["signoff/kelvin_aru.limits.toml", "signoff/kelvin_aru_compact.limits.toml",
           "signoff/compact_power_sources.toml", "signoff/kelvin_aru.common.toml"]
design = "$build/eco1/design.json"

[vars]
build = "build"

# The derivative's synthesis equals release 1.2's (make compact-synth-same).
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

# The same ports and pin order as the layout of release 1.2; the outline and the pin positions
# are new, so pins, outline and the M8/M9 shapes are not kept.
[frozen]
start = "$build/eco1/layout/final.def"
keep = ["ports", "pin_order"]
