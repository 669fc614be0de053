# Kelvin-ARU compact derivative

kind = "block"
kit = "asap7"

# The derivative's outline, sized at 60% starting utilization: a die of about 204.1 x 136.1 um
# for the function of release 1.2, with room for one row pair of rounding and for spare cells.
# Every other limit is the block's own (kelvin_aru.limits.toml) and holds unchanged.
[[goal]]
figure = "die_area_um2"
max = 28250
