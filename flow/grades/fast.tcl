# Layout settings of the 1.1 GHz speed grade

# Override nothing. The grade's first layout met 909 ps with release 1.1's floorplan, grid,
# flavour policy and clock tree (runs/fast-1.rst).
