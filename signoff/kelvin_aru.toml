# Kelvin-ARU sign-off

include = ["signoff/kelvin_aru.limits.toml", "signoff/power_sources.toml", "signoff/kelvin_aru.common.toml", "signoff/kelvin_aru.1ghz.toml"]
design = "design.json"

# build folders; -D build=DIR judges another build of the same sources
[vars]
build = "build"

[files]
synth = "$build/synth/kelvin_aru.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"
