# Kelvin-ARU 1.1 GHz speed grade

kind = "block"
kit = "asap7"

# The grade's core clock. Every other limit is the block's own (kelvin_aru.limits.toml) and holds
# unchanged. The port budgets stay in nanoseconds, so they take a larger share of the shorter period.
[[goal]]
figure = "period_ns"
max = 0.909
