# Kelvin-ARU sign-off at the specification's core clock of 1.0 GHz
# Shared by the frozen layout of release 1.1 and its ECOs (releases 1.2 and 1.3). The constraints
# take the period of clk from CLK_PERIOD_PS, which these modes set to the specification's 1000 ps.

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
