==============================================
clear-a to clear-e: the counter clear ECO
==============================================

The runs were made in the development build p3, which ``make`` rebuilt from the 1.1 flow of
``5f8693c`` on 8 threads. p3's frozen layout was signed off whole (signoff-8, ``SIGNOFF PASS
kelvin_aru: 30 passed; not applicable: frozen, antenna, levels, faults``), with its own checks
11 passed, 0 failed. Every ECO run starts from p3's ``build/layout/9_eco.odb`` and is timed by
``make eco1-timing`` against it on the sign-off extractor's parasitics (doc/eco.rst).

Logic
=====

The patched RTL synthesized with the frozen script to 59,352 cells (frozen 59,387; the netlist
differs throughout, as a new synthesis does). With the data inputs of ``regfile.counter[0][0]``
to ``[7][0]`` cut free, the equivalence checker proved the two syntheses equal at every other
register and output in 7 s; uncut, it failed at exactly those eight (its lines are in
tools/logs/eco-1.txt)::

    differing_points: exactly the 8 listed registers differ

``differing_points.py`` failed when only seven registers were listed ("regfile.counter[7][0]
differs and is not listed"). The patch applied to p3's routed netlist was proved equal to the
patched synthesis with ``scan_en`` at 0 in 9 s; the unpatched routed netlist against the same
synthesis failed at the eight registers.

Attempts
========

Each attempt was judged by the endpoint comparison: no endpoint whose worst path stays outside
the patch may lose more than 1 ps of setup slack at SS or hold slack at FF.

.. list-table::
   :header-rows: 1
   :widths: 10 46 44

   * - Run
     - Patch and routing
     - Result
   * - clear-a
     - 16 cells: NOR2x1 of ``keep`` and the increment QN, AO21x1 with ``!reset`` from the
       INVx2 in the reset tree. Wires of every touched net removed and routed again.
     - Every reset path lost about 30 ps, e.g. ``drain_valid[1]`` 613.2 to 583.2 ps: the
       INVx2 went from 18.8 to 26.2 fF and its slew from 109 to 147 ps. The SI pins behind the
       increment registers lost 25 to 32 ps (QN 3.7 to 8.1 fF at 5.6 ps per fF).
   * - clear-b
     - 25 cells: each reused net tapped once by a 0.5 fF input beside its loads, the reset
       copied by a BUFx2 from the reset tree's root. Wires removed as in clear-a.
     - Up to 9 ps lost on reset paths: routing the root net again moved its tree
       (``rebuffer3124`` 46.0 to 49.9 ps). Output ports lost up to 9.7 ps in the router's
       timing through a change of the reference register alone.
   * - clear-c
     - clear-b, with the tapped nets keeping their wires and gaining a branch.
     - One endpoint outside the patch lost 3.4 ps: ``small_aligned_1[2]`` SI, whose driver
       net ``_006970_`` gained 0.8 fF of coupling to the new ``eco_miss_3``. One neighbour,
       ``_043514_``, had its pin access moved. Sign-off: nets_rerouted 51.
   * - clear-d
     - clear-c with a free track beside the new wires (``create_ndr`` spacing 3 times).
     - On all new nets 82 nets were routed again and register-read paths lost 2.9 ps. On the
       nine long ones 48, among them a clock net. On ``eco_miss_3`` alone 30, worst outside
       loss 0.999 ps. Not used.
   * - clear-e
     - clear-c, with every other routed net held by the router (tools/eco_route.tcl).
     - 25 frozen nets routed again, exactly those whose pins changed. Worst loss outside the
       patch 0.994 ps (func SS). Used.

clear-e
=======

::

    eco1: 71148 cells in the frozen layout, fillers aside
    eco1: 25 cells added, 17 nets tapped, 33 nets rewired or new, 8 wires removed
    eco1: 69938 routed nets held
    eco1: 0 router violations left

No frozen cell moved. The worst slack of the block did not move in any session: func SS
+32.34 ps, hold at FF +9.05 ps, shift SS +831.12 ps, as on the frozen layout.

.. list-table:: Endpoints against the frozen layout (``make eco1-timing``)
   :header-rows: 1

   * - Session
     - Endpoints
     - Worst loss outside the patch
     - Over 1 ps through patch nets
     - Worst patch endpoint, before and after
   * - func SS setup
     - 25,484
     - 0.994 ps, ``regfile.signature_wait`` D
     - 170, worst 4.85 ps
     - ``counter[4][0]`` 155.2 to 125.3 ps
   * - func FF hold
     - 25,481
     - 0.157 ps
     - none
     - ``counter[6][0]`` 31.3 to 43.8 ps
   * - shift SS setup
     - 25,513
     - 0.582 ps
     - 93, worst 4.85 ps
     - ``counter[4][0]`` 9155.2 to 9125.3 ps
   * - shift FF hold
     - 25,511
     - 0.157 ps
     - none
     - ``counter[6][0]`` 31.3 to 43.8 ps

The endpoints that lost more than 1 ps all have their worst path through a net that the patch
taps: the SI pin behind each increment register (4.2 to 4.9 ps, 8 endpoints, since an SDFHx1 QN
gains about 2.8 ps for a 0.5 fF input), 77 reset paths in the functional mode through the reset
root (up to 3.1 ps), and the bits of the counters whose ``keep`` net was tapped (2.0 to 2.5 ps).
All keep more than 100 ps of setup slack at SS. The patch's own endpoints keep 122 ps of setup
and 42 ps of hold, so no repair was needed.

Sign-off
========

signoff-9 judged clear-c with a first configuration: ``frozen`` failed because its ``except``
named patch cells, while sign-off reports a change of logic at the register that the cells
feed, and ``goals`` failed on bounds of 16 cells and 41 nets, taken before the patch had its
taps and before it was known that sign-off counts new nets as rerouted (51 with the moved
neighbour). signoff-10 judged clear-e with the configuration as committed, with ``--record``::

    PASS  frozen       11 of 11 items passed
            note: logic: frozen.except allows 8 changes
    PASS  goals        10 of 10 items passed
    SIGNOFF PASS kelvin_aru_eco1: 30 passed; not applicable: antenna, levels, faults, record

Its figures: cells_added 25, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 50;
setup +33.4 ps and hold +8.8 ps as on the frozen layout; wire length 479,851 um (frozen
479,656 um); power 99.24 mW (estimate). The project's checks on the ECO layout
(``make eco1-checks``) gave 11 passed, 0 failed, and its LEF and bump view are byte for byte
those of the frozen layout (``make eco1-abstract``).

Worst paths by class
====================

``make worst-paths`` on both layouts, from each sign-off run's own timing. Every class between the
block's own registers keeps its worst slack exactly. The classes whose worst path starts at an
input port gained 0.6 to 0.7 ps of setup (the reset synchronizers from ``rst_n``, and in shift
the tree and lane classes). The port classes moved by the same amount in each direction: inputs +0.7 ps in
setup and -0.3 ps in hold, outputs -1.8 to -1.9 ps in setup and +0.2 to +0.3 ps in hold. That
is the budgets' reference, not the paths: the constraints count every ``clk`` budget from the
register whose clock arrival lies nearest the mean, and the mean moved by a fraction of a ps,
so the reference became ``staging.read_data[14]`` instead of ``out_buffer.store[2].entry[212]``.
The data arrival at every output port moved by less than 1 ps (``make eco1-timing``, which
compares ports by arrival). The patch's own endpoints, the eight ``regfile.counter[i][0]``
registers, belong to no class; their slacks are in the table above.

.. list-table:: Worst path of each class, frozen layout (p3, signoff-8) and ECO layout (clear-e, signoff-10), from make worst-paths, slack in ps
   :header-rows: 1

   * - Mode
     - Class
     - Check
     - Frozen
     - ECO
   * - func
     - accumulation loop
     - setup SS
     - 33.4
     - 33.4
   * - func
     - accumulation loop
     - hold FF
     - 10.7
     - 10.7
   * - func
     - checksum tree
     - setup SS
     - 46.9
     - 46.9
   * - func
     - checksum tree
     - hold FF
     - 9.4
     - 9.4
   * - func
     - lane array
     - setup SS
     - 34.5
     - 34.5
   * - func
     - lane array
     - hold FF
     - 9.1
     - 9.1
   * - func
     - SRAM read
     - setup SS
     - 585.9
     - 585.9
   * - func
     - SRAM read
     - hold FF
     - 144.8
     - 144.8
   * - func
     - SRAM write
     - setup SS
     - 393.6
     - 393.6
   * - func
     - SRAM write
     - hold FF
     - 8.8
     - 8.8
   * - func
     - upstream inputs
     - setup SS
     - 67.0
     - 67.7
   * - func
     - upstream inputs
     - hold FF
     - 10.3
     - 10.0
   * - func
     - DMA inputs
     - setup SS
     - 159.6
     - 160.3
   * - func
     - DMA inputs
     - hold FF
     - 11.8
     - 11.5
   * - func
     - dn_ready input
     - setup SS
     - 41.7
     - 42.4
   * - func
     - dn_ready input
     - hold FF
     - 42.3
     - 42.0
   * - func
     - downstream outputs
     - setup SS
     - 133.8
     - 132.0
   * - func
     - downstream outputs
     - hold FF
     - 59.6
     - 59.9
   * - func
     - up_ready and dma_ready outputs
     - setup SS
     - 194.4
     - 192.5
   * - func
     - up_ready and dma_ready outputs
     - hold FF
     - 88.5
     - 88.8
   * - func
     - event outputs
     - setup SS
     - 146.1
     - 144.2
   * - func
     - event outputs
     - hold FF
     - 51.7
     - 51.9
   * - func
     - reset synchronizers
     - setup SS
     - 561.2
     - 561.9
   * - func
     - reset synchronizers
     - hold FF
     - 12.7
     - 12.7
   * - func
     - APB crossing bound
     - setup SS
     - 831.1
     - 831.1
   * - shift
     - accumulation loop
     - setup SS
     - 9033.4
     - 9033.4
   * - shift
     - accumulation loop
     - hold FF
     - 10.7
     - 10.7
   * - shift
     - checksum tree
     - setup SS
     - 5792.1
     - 5792.7
   * - shift
     - checksum tree
     - hold FF
     - 9.4
     - 9.4
   * - shift
     - lane array
     - setup SS
     - 5716.9
     - 5717.6
   * - shift
     - lane array
     - hold FF
     - 9.1
     - 9.1
   * - shift
     - SRAM read
     - setup SS
     - 9585.9
     - 9585.9
   * - shift
     - SRAM read
     - hold FF
     - 144.8
     - 144.8
   * - shift
     - SRAM write
     - setup SS
     - 9393.6
     - 9393.6
   * - shift
     - SRAM write
     - hold FF
     - 8.8
     - 8.8
   * - shift
     - upstream inputs
     - setup SS
     - 5567.0
     - 5567.7
   * - shift
     - upstream inputs
     - hold FF
     - 10.3
     - 10.0
   * - shift
     - DMA inputs
     - setup SS
     - 5559.6
     - 5560.3
   * - shift
     - DMA inputs
     - hold FF
     - 11.8
     - 11.5
   * - shift
     - dn_ready input
     - setup SS
     - 5591.7
     - 5592.4
   * - shift
     - dn_ready input
     - hold FF
     - 42.3
     - 42.0
   * - shift
     - downstream outputs
     - setup SS
     - 5707.8
     - 5707.1
   * - shift
     - downstream outputs
     - hold FF
     - 59.6
     - 59.9
   * - shift
     - up_ready and dma_ready outputs
     - setup SS
     - 5707.9
     - 5707.2
   * - shift
     - up_ready and dma_ready outputs
     - hold FF
     - 88.5
     - 88.8
   * - shift
     - event outputs
     - setup SS
     - 5746.0
     - 5745.3
   * - shift
     - event outputs
     - hold FF
     - 51.7
     - 51.9
   * - shift
     - reset synchronizers
     - setup SS
     - 9860.8
     - 9860.8
   * - shift
     - reset synchronizers
     - hold FF
     - 12.7
     - 12.7
   * - shift
     - APB crossing bound
     - setup SS
     - 831.1
     - 831.1

