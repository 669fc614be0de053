=============================================================
signoff-15, signoff-16, signoff-17 and release-4: release 1.3
=============================================================

``make signoff`` ran from a clean checkout of ``32e6dd0`` with an empty ``build/`` on 8 threads.
About sixteen minutes in, while the 1.1 sign-off run signoff-15 ran and before any view was
written, the checkout moved to ``5e23d04``, which changes only ``scripts/write_views.tcl`` (the
RVT implants left out of the abstract). The run rebuilt the 1.1 layout (rel-8), the counter ECO
of release 1.2 on it (rel-8-eco1) and the power recovery ECO on that (rel-8-eco2). Each routed
DEF is byte for byte the development build's (``build/layout/9_eco.def``,
``build/eco1/layout/10_eco1.def``, ``build/eco2/layout/12_checked.def``, compared with ``cmp``).

::

    signoff-15  SIGNOFF PASS kelvin_aru: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff-16  SIGNOFF PASS kelvin_aru_eco1: 31 passed; not applicable: antenna, levels, faults
    signoff-17  SIGNOFF PASS kelvin_aru_eco2: 31 passed; not applicable: antenna, levels, faults
    release-4   SIGNOFF PASS kelvin_aru_eco2: 31 passed; not applicable: antenna, levels, faults

``record`` passed in signoff-16 and signoff-17 against the rows of runs/signoff.csv (signoff-10
and signoff-14).

While signoff-17 ran, a picture target was run from the development checkout with the release
build's layout folder named on its command line. Its stamp named the other checkout's paths, so
it ran the recovery stage and the endpoint check again into the release build (from 06:07 to
06:18). signoff-17 had read the layout at 06:03, before that, and the DEF written again is byte
for byte the same. ``make signoff`` then found the stamp changed and ran the stage once more,
again to the same DEF. Pictures of another build are drawn by naming its DEF alone
(``PICTURE_DEF``), never its layout folder.

The recovery's own steps in that ``make signoff``::

    power_recovery: 50883 of 64225 cells swapped (50281 to RVT, 602 to LVT) in 622 s
    recovery_check: func ss: 252 cells back to their 1.2 flavour
    recovery_check: shift ff: 1 cells back to their 1.2 flavour
    check_floors: func_ss: 25175 endpoints, worst 32.345 -> 35.137 ps, floor 35.4 ps
    check_floors: func_ff: 25172 endpoints, worst 9.050 -> 9.050 ps, floor 10.8 ps
    check_floors: shift_ss: 25188 endpoints, worst 831.125 -> 766.593 ps, floor 35.4 ps
    check_floors: shift_ff: 25186 endpoints, worst 9.050 -> 9.050 ps, floor 10.8 ps
    eco2-abstract: the LEF and the bump view equal those of the frozen layout

The project's checks, ``make checks`` on the 1.1 layout, ``make eco1-checks`` on the 1.2 layout
and ``make eco2-checks`` on the 1.3 layout, each 11 passed, 0 failed. ``eco1-abstract`` and
``eco2-abstract`` passed. Their figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-8 (1.1)
     - rel-8-eco1 (1.2)
     - rel-8-eco2 (1.3)
   * - Setup slack, worst over modes and corners (sign-off)
     - +33.4 ps
     - +33.4 ps
     - +35.6 ps
   * - Hold slack, worst over modes and corners (sign-off)
     - +8.8 ps
     - +8.8 ps
     - +9.0 ps
   * - Workload power at SS (sign-off, estimate)
     - 99.24 mW
     - 99.24 mW
     - 97.52 mW
   * - IR drop at the workload's power, VDD (sign-off, estimate)
     - 2.20%
     - 2.20%
     - 2.18%
   * - Clock insertion and skew at SS (``clock-skew``)
     - 269.1 ps, 43.8 ps
     - 269.1 ps, 43.8 ps
     - 268.9 ps, 43.6 ps
   * - Standard cells, SLVT share (``check-slvt``)
     - 66,419, 7.91%
     - 66,444, 7.91%
     - 66,444, 6.10% (50,037 RVT)
   * - Dynamic power through the functional models at SS, TT and FF (``handoff-model``, 0.00% off)
     - 96.31, 100.78, 109.30 mW
     - 96.31, 100.78, 109.30 mW
     - 95.09, 99.93, 107.92 mW
   * - ECO figures (sign-off ``frozen`` and ``goals``)
     - n/a
     - 25 added, 0 removed, resized or moved, 50 nets
     - 50,630 resized, 0 added, removed or moved, 0 nets

``make release`` (``signoff run signoff/kelvin_aru_eco2.toml --release``) then judged ``59e8840``
on the same build (release-4). Its changes since ``5e23d04`` are documents, pictures and the
output name of ``make eco2-power``, none of them an input of a layout stage, so no stage ran
again. The commits after ``59e8840`` add this record, the README's verdicts and the clock
arrival table of the hand-off views, regenerated from rel-8-eco2 (``make clock-table``).
