==========================================================
compact-1: trial placement and global route of the derivative
==========================================================

The trial that decided the derivative's floorplan (doc/plan.rst, Compact derivative, Congestion
and the lane array; doc/design_review.rst, D4). It ran in the development build on 6 threads
(``make compact-place``, ``make compact-groute``, then ``make compact-route`` once global routing
showed no overflow and timing met) with ``flow/grades/compact.tcl`` holding only the outline (244
row pairs at 60%) and the bump table, the block's macro arrangement, and no spare cells yet.
Its synthesis is release 1.2's, byte for byte (``make compact-synth-same``).

Floorplan stage::

    floorplan: outline frozen at 244 row pairs, the netlist alone asks for 245
    floorplan: standard cells 8464.8 um2 x 1.12 = 9480.6 um2
    floorplan: macros 6420.5 um2, together 15901.1 um2
    floorplan: die 204.120 x 136.080 um (3:2), core 199.800 x 131.760 um
    floorplan: core 26325.6 um2, planned utilization 60.40%

Results, against the layouts of release 1.1 (rel-9) and the 1.1 GHz grade (fast-2):

==============================================  ============  ============  ============
Figure                                          compact-1     rel-9 (1.1)   fast-2
==============================================  ============  ============  ============
Placed setup WNS, func / shift (ps)             +47.7/+802.7  n/a           +22.7/+738.2
Global route setup WNS at SS (ps)               +11.0         +20.6         +11.2
Global route hold WNS at SS / FF (ps)           +23.2/+7.5    +21.5/+5.6    +20.7/+5.7
Gcell edges over their capacity                 0             0             0
Edges over the derated capacity (tracks)        15            33            26
Routing resource used, M2 to M7                 29.11%        23.31%        23.56%
Tightest area, share of what routing can fill   101%          99%           97%
Design area after global route (um2)            16,511 (63%)  n/a           16,674 (55%)
Router violations after detailed routing        0             0             0
==============================================  ============  ============  ============

The placer put the lane array (8,745 cells) in the west strip from the southwest corner to the hold
macros, beside the upstream input, and the band between hold and staging took the output tree
(``runs/compact-1-density.png``, drawn by ``scripts/draw_density.py`` from the trial's routed DEF;
the lane array's registers between their 10th and 90th percentiles span x = 14 to 48 um and
y = 27 to 111 um). Density in 5 um bins:

=====================================  ====================  ======================
Map                                    compact-1             rel-9-eco1 (1.2)
=====================================  ====================  ======================
Cell density, peak / 99th percentile   0.90 / 0.77           0.91 / 0.74
Wire density, peak / 99th percentile   1.19 / 0.92           1.10 / 0.86
Peak wire density at                   (37, 83) lane array   (122, 68) output tree
=====================================  ====================  ======================

The wire peak lies at the southwest corner of hold macro 0, where the lane array's and the hold
path's wires meet the hold channel's mouth. No gcell edge exceeded its capacity and detailed
routing left no violation, so the floorplan keeps the block's macro arrangement, and the outline
of 244 pairs was frozen in the plan after this run. The next run (compact-2) adds the spare cells.
