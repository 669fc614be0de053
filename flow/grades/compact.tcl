# Layout settings of the compact derivative

# Outline: 60% starting utilization, rounded down to whole row pairs. 244 pairs give a die of
# 204.12 x 136.08 um (60.4%); 245 pairs would give 59.9%.
set utilization 0.60
set frozen_row_pairs 244

# The bump lattice of the block on the derivative's die: the same twelve bumps fit
# (flow/pdn.tcl checks the table against the die).
set bump_table flow/grades/compact_bumps.csv

# Spare cells for metal-only fixes: about 1% of the cells in groups of twelve on an 8 um lattice,
# beside the lane array (flow/grades/spares.tcl, run by the stitching stage)
set spare_share 0.01
set spare_lattice 8.0
source flow/grades/spares.tcl

# Hold margin of the routed ECO. The derivative's first layout kept 9.0 ps at FF in the ECO's own
# timing and 8.93 ps in sign-off's (runs/compact-2.rst), under the 9 ps that the integration notes
# build on, so its ECO keeps 10 ps. Even so, the first round times its new cells before they are
# routed, and the layout of release 1.8 read 8.5 ps after it, so a second func round repairs what
# is left and a second shift round checks scan shift again (flow/grades/block.tcl).
set eco_hold_margin 10
set eco_modes {func shift func shift}
