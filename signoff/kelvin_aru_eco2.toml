# Kelvin-ARU sign-off, ECO 2 (release 1.3)

# Take ECO 1's design and synthesis, since a threshold swap keeps the function of release 1.2.
include = ["signoff/kelvin_aru.limits.toml", "signoff/power_sources.toml", "signoff/kelvin_aru.common.toml", "signoff/kelvin_aru.1ghz.toml"]
design = "$build/eco1/design.json"

[vars]
build = "build"

[files]
synth = "$build/eco1/synth/kelvin_aru.v"
def = "$build/eco2/layout/final.def"
gds = "$build/eco2/layout/final.gds"

# The start is the layout of release 1.2 as make rebuilds it. A threshold swap keeps each cell's
# place, outline and pins, so nothing is removed or moved and no wire changes.
[frozen]
start = "$build/eco1/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
layers = ["M8", "V8", "M9"]

# ECO targets (doc/power_recovery.rst): the threshold swap adds, removes and moves no cell and
# routes no net. It changes the flavour of 50,630 cells, and the workload power at SS falls to
# about 97.52 mW (signoff-13, on the first recovery layout), against 99.24 mW on release 1.2.
[[goal]]
figure = "power_mw"
max = 97.6

[[goal]]
figure = "cells_resized"
max = 50630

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
figure = "nets_rerouted"
max = 0
