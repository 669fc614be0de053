# Layout settings of the 1.0 GHz block

# The block keeps release 1.1's floorplan, grid, flavour policy and clock tree.

# Repair hold in a second round on the routed result. The first round times its new cells
# before they are routed, and the block's first layout then read 8.9 ps of hold at FF in
# sign-off (runs/products-1.rst), under the 9 ps that the integration notes build on. The second
# func round repairs what is left to 10 ps, and a second shift round checks scan shift again.
set eco_modes {func shift func shift}
set eco_hold_margin 10
