# Layout settings of the 1.1 GHz speed grade (doc/plan.rst, Speed grades)
# Sourced at the end of flow/settings.tcl when GRADE_TCL names this file, so a setting here
# overrides the 1.1 flow's for the grade alone. The grade sets none: its first layout met the
# 909 ps period with the 1.1 floorplan, grid, flavour policy and clock tree (runs/fast-1.rst), so
# the period in the constraints (CLK_PERIOD_PS) is its only difference from the 1.1 flow.
