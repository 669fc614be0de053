# Layout settings of the 1.1 GHz speed grade

# The grade keeps release 1.1's floorplan, grid, flavour policy and clock tree (runs/fast-1.rst).

# Let the grade start a little fuller on the frozen outline. Its netlist at 909 ps with the
# verdict latency fix asks for 266 row pairs at 52%, three over the outline, and starts near 52.9%.
set frozen_pairs_over 3

# Repair hold in a second round on the routed result, as the block does (flow/grades/block.tcl).
# The grade's first layout read 8.9 ps at FF in its own timing.
set eco_modes {func shift func shift}
set eco_hold_margin 10
