Macro spacing at detailed route
===============================

route-1 took the cts-3 layout through global and detailed routing. Global routing used 20% of
the M2 to M7 tracks, with a 25% cut on each layer, and ended with 10 gcell edges over the cut
capacity and none over the real one. The detailed router left 11 violations after seven rounds,
all on M4 at the SRAM macros, and set aside 446 more as faults among fixed shapes::

    [WARNING DRT-9916] 446 violation(s) among cells, or of supplies at pads, fill and blockages, are not counted (first: Metal Spacing on M4); check_drc lists them.
    [WARNING DRT-9910] 11 violations are left after 7 rounds; this layout does not close.

A full check of the database listed 457 markers, and named the cause::

    [WARNING DRT-9957] 4 pair(s) of macros abut, and their pins or obstructions meet or are too near (first: staging.bank\[0\].macro\[0\].ram.macro and staging.bank\[1\].macro\[0\].ram.macro).

The floorplan placed each mirrored pair with its channel, but the next pair started at the next
site, 0.02 um from the back of the one before. The macros' M4 supply pins and obstructions reach
their edges, so the hold macros 1 and 2 and the staging macros 1 and 2 of each bank broke the M4
spacing rule along their backs. The 446 markers set aside lay there, between one macro's supply
pins and the other's obstruction. The two staging rows also stood on each other. Of the 11
markers that the router left, seven lay between the macros at these backs and corners, and four
between the wires to the lowest pins of the upper staging row and the row below, whose pins the
router had reported as hard to reach.

The floorplan now leaves 0.54 um between the backs of two pairs and 0.96 um (20 M4 tracks)
between the staging rows. Both gaps lie inside the macros' halo, so no row or cell is placed
there. The staging rows are still two rows of four, centred, and every channel keeps its width
and soft blockage.

The filler step failed too, since only LVT fillers were named and SLVT cells need their own
implant::

    [ERROR DPL-0050] No fillers found for SLVTN.

Both flavours of ``FILLER`` and ``FILLERxp5`` are now named.

=======================  ===========  ===========
Figure                   route-1      route-2
=======================  ===========  ===========
Router violations left   11           0
Markers by full check    457          0
Wiring faults            not checked  0
Filler cells             failed       451,958
Setup WNS, global (ps)   +11.7        +32.2
=======================  ===========  ===========

route-2 is the whole flow from the floorplan with the gaps, which gave a new placement and tree.
Its figures are in the run table. The detailed router took 15 s on 8 threads for about 72,000
nets. Spacing between supply wires and the M8 and M9 grid is left to the kit's DRC deck, which
was not run here.
