# Kelvin-ARU sign-off at 1.0 GHz

# modes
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

# IR sources, written by the power grid stage from the bump table
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "$build/layout/power_sources.toml"
