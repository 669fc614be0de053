=============================================================
signoff-20 to signoff-23 and release-5: release 1.4
=============================================================

A first ``make signoff`` from a clean checkout of ``07ceed5`` (rel-9a) was stopped after its
grade's sign-off failed ``frozen``: the grade's chain reached its sign-off before ``make eco1`` had
written ``build/eco1/layout/final.def``, the start of its frozen check ("frozen.start: there is
no file build/eco1/layout/final.def"). ``81ad333`` made the grade wait for the 1.2 layout.

``make signoff`` then ran from a clean checkout of ``81ad333`` with an empty ``build/`` on 8
threads (the grade's layout on 6), in /var/cache as rel-9. It rebuilt the 1.1 layout (rel-9),
the counter ECO of release 1.2 (rel-9-eco1), the power recovery ECO (rel-9-eco2) and the 1.1 GHz
grade (rel-9-fast). Each routed DEF is byte for byte the one before it, compared with ``cmp``:
rel-9 with rel-8 (``build/layout/9_eco.def``), rel-9-eco1 and rel-9-eco2 with rel-8-eco1 and
rel-8-eco2 (``final.def``), and rel-9-fast with the development build's fast-2
(``build/fast/layout/9_eco.def``). So the constraints' period variable and the clock root rule
leave releases 1.1 to 1.3 as they were. The 1.3 views equal rel-8-eco2's but for the SPEF's date
line and the hand-off SDCs, which state ``set clk_period 1000``.

::

    signoff-20  SIGNOFF PASS kelvin_aru: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff-21  killed by the kernel for memory, after design and bench passed (rel-9-eco1)
    signoff-22  SIGNOFF PASS kelvin_aru_fast: 31 passed; not applicable: antenna, levels, faults
    signoff-23  SIGNOFF PASS kelvin_aru_eco2: 31 passed; not applicable: antenna, levels, faults
    release-5   SIGNOFF PASS kelvin_aru_fast: 31 passed; not applicable: antenna, levels, faults

signoff-21 and signoff-22 ran side by side, with the project's checks beside them, and the
kernel killed a 6.4 GB process of signoff-21 when the machine's 47 GB ran out. ``make signoff``
therefore ended with exit status 2, and the 1.2 layout's checks and views, which read that run,
failed with it (10 passed, 1 failed: the views' power runs had no sign-off run to read). The 1.2
layout is byte for byte rel-8-eco1, which signoff-16 passed in release 1.3, and was not signed
off again in this build. ``e5ce64e`` runs one whole sign-off at a time; it has not yet been run
from a clean checkout.

The project's checks gave 11 passed, 0 failed on rel-9 (1.1), rel-9-eco2 (1.3) and rel-9-fast
(the grade). CI (``.ci/run`` on a clean clone of ``e5ce64e``, empty HOME, 6 threads) gave 12 passed, 0 failed in 568 s of steps. ``eco2-abstract`` and ``fast-abstract`` passed: the LEF and the bump view of both
grades equal those of release 1.1. The grade's figures equal fast-2's (runs/fast-2.rst): setup
+20.9 ps, hold +9.1 ps, shift +735.8 ps, 104.76 mW, static drop 2.33%, clock insertion 260.7 ps
and skew 54.2 ps at SS, SLVT 12.37%, the farthest port cell 4.58 um from its pin; ``record``
passed against the rows of signoff-19.

``make release`` (``signoff run signoff/kelvin_aru_fast.toml --release``) ran on the same build
from the same checkout at ``81ad333``.
