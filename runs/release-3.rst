=================================================
signoff-11, signoff-12 and release-3: release 1.2
=================================================

``make signoff`` ran from a clean checkout of ``fe11bca`` with an empty ``build/`` on 8
threads. It rebuilt the 1.1 layout, rel-7, whose routed DEF is byte for byte that of the
development build p3, signed it off (signoff-11) and ran the project's checks on it with its
views in ``build/frozen/``. It then built the ECO, rel-7-eco1, whose DEF is byte for byte
clear-e's (runs/clear-1.rst), signed it off (signoff-12), ran the checks on it and wrote the
1.2 views. The later commits move the router's hold of routed nets into a hook in ``tools/``
and change records, pictures and documents. On the same build at ``f5895b3`` the ECO stage ran
again, since its inputs changed, and wrote a DEF byte for byte the same; no other stage ran.
``make release`` (``signoff run signoff/kelvin_aru_eco1.toml --release``) then judged that
commit on the same build (release-3). ``record`` passed in signoff-12 and release-3 against the
rows that signoff-10 wrote. The commits after ``f5895b3`` change this record, the README and
the make plumbing of the patch netlist proof (``make eco1-netlist``, which passed again in the
development build); none changes a layout stage or the sign-off configuration.

::

    signoff-11  SIGNOFF PASS kelvin_aru: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff-12  SIGNOFF PASS kelvin_aru_eco1: 31 passed; not applicable: antenna, levels, faults
    release-3   SIGNOFF PASS kelvin_aru_eco1: 31 passed; not applicable: antenna, levels, faults

The ECO's own steps in the same ``make signoff``::

    13 of 13 mutants killed
    differing_points: exactly the 8 listed registers differ
    eco1: 25 cells added, 17 nets tapped, 33 nets rewired or new, 8 wires removed
    eco1: 69938 routed nets held
    eco1: 0 router violations left
    compare_slacks: func_ss: 25484 endpoints, worst loss outside the patch 0.994 ps
    compare_slacks: func_ff: 25481 endpoints, worst loss outside the patch 0.157 ps
    compare_slacks: shift_ss: 25513 endpoints, worst loss outside the patch 0.582 ps
    compare_slacks: shift_ff: 25511 endpoints, worst loss outside the patch 0.157 ps

The project's checks, ``make checks`` on the 1.1 layout and ``make eco1-checks`` on the ECO,
both 11 passed, 0 failed. Their figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-7 (1.1)
     - rel-7-eco1 (1.2)
   * - Setup slack, worst over modes and corners (sign-off)
     - +33.4 ps
     - +33.4 ps
   * - Hold slack, worst over modes and corners (sign-off)
     - +8.8 ps
     - +8.8 ps
   * - Scan shift setup at SS (sign-off)
     - +831.1 ps
     - +831.1 ps
   * - Clock insertion and skew at SS (``clock-skew``)
     - 269.1 ps, 43.8 ps
     - 269.1 ps, 43.8 ps
   * - Standard cells, SLVT share (``check-slvt``)
     - 66,419, 7.91%
     - 66,444, 7.91%
   * - Final utilization (``check-utilization``)
     - 54.21%
     - 54.22%
   * - Farthest port cell from its pin (``port-cells``)
     - 4.42 um
     - 4.42 um
   * - IR drop at the workload's power, VDD and VSS (sign-off, estimate)
     - 2.20%, 1.79%
     - 2.20%, 1.79%
   * - Workload power at SS (sign-off, estimate)
     - 99.24 mW
     - 99.24 mW
   * - Wire length (sign-off)
     - 479,656 um
     - 479,851 um
   * - ``rtl`` compare points on random cycles (sign-off)
     - 319 of 37,759
     - 506 of 37,759
   * - ECO figures (sign-off ``frozen``)
     - n/a
     - 25 cells added, 0 removed, 0 resized, 0 moved, 50 nets routed

``make eco1-abstract`` found the ECO's LEF and bump view byte for byte those of the 1.1 layout.
The ``rtl`` check's random share differs between the two runs, since it depends on which
points its proof leaves open; both runs passed it.

