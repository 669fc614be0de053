# Kelvin-ARU sign-off, ECO 1 (release 1.2)

# Judge the patched copy of the sources that make eco1-source writes.
include = ["signoff/kelvin_aru.limits.toml", "signoff/power_sources.toml", "signoff/kelvin_aru.common.toml", "signoff/kelvin_aru.1ghz.toml"]
design = "$build/eco1/design.json"

[vars]
build = "build"

[files]
synth = "$build/eco1/synth/kelvin_aru.v"
def = "$build/eco1/layout/final.def"
gds = "$build/eco1/layout/final.gds"

# The start is the frozen layout as make rebuilds it.
[frozen]
start = "$build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
layers = ["M8", "V8", "M9"]
except = [
    "regfile.counter[0][0]",
    "regfile.counter[1][0]",
    "regfile.counter[2][0]",
    "regfile.counter[3][0]",
    "regfile.counter[4][0]",
    "regfile.counter[5][0]",
    "regfile.counter[6][0]",
    "regfile.counter[7][0]"
]
reason = "the counter clear patch (doc/eco.rst): bit 0 of each counter takes the 25 patch cells of eco/counter_clear.tsv, and sign-off reports the change at the register that the cells feed"

# ECO targets, from the patch (doc/eco.rst): 25 cells added, none removed, resized or moved, and
# 50 nets routed, the 25 frozen nets whose pins change and the 25 new ones
[[goal]]
figure = "cells_added"
max = 25

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 50
