========================================================
release-8: release 1.7, make signoff from a clean checkout
========================================================

``make signoff THREADS=8`` from a clean clone of ``87caa68`` with ``build/`` a link to an empty
folder (rel-12), started at 05:01 and ended at 07:46. Every level was rebuilt from the sources
and signed off one whole run at a time, beside a second lane that built the layouts and then each
level's checks and views.

Sign-off runs
=============

==========  ========================  ========================================================  =========  ============================
Run         Level                     Verdict                                                   Time       Largest process, machine peak
==========  ========================  ========================================================  =========  ============================
signoff-43  ``kelvin_aru`` (1.1)      SIGNOFF PASS, 30 passed                                   20.9 min   10.7 GB, 22.5 GB
signoff-44  ``kelvin_aru_eco1`` (1.2) SIGNOFF PASS, 31 passed                                   16.8 min   11.5 GB, 25.3 GB
signoff-45  ``kelvin_aru_eco2`` (1.3) SIGNOFF PASS, 31 passed                                   16.3 min   13.0 GB, 32.1 GB
signoff-46  ``kelvin_aru_fast`` (1.4) SIGNOFF PASS, 31 passed                                   16.9 min   12.8 GB, 33.1 GB
signoff-47  ``kelvin_aru_compact``    SIGNOFF PASS, 31 passed                                   15.1 min   12.0 GB, 31.6 GB
            (1.5)
signoff-48  ``kelvin_aru_compact_eco`` SIGNOFF PASS, 31 passed                                  17.1 min   11.9 GB, 27.3 GB
            (1.6)
signoff-49  ``kelvin_aru_eco3`` (1.7) SIGNOFF OPEN, 30 passed; open: equiv                      19.1 min   12.7 GB, 32.0 GB
==========  ========================  ========================================================  =========  ============================

signoff-49's record check compared its 18 figures with the rows that signoff-42 wrote and
passed, and its figures equal signoff-42's (setup +2.9 ps at SS, hold +9.0 ps at FF, 97.54 mW,
2.18% drop, 305 cells added and none removed, moved or resized, 426 nets rerouted, largest
verdict latency 17 cycles). The open item is the ``tool:`` row of ``signoff/pending``
(runs/eco3-2.rst).

Layouts and checks
==================

The routed DEFs of releases 1.1 to 1.6 equal release 1.6's (rel-11) byte for byte (``cmp`` of
``layout/final.def``, ``layout/9_eco.def``, the 1.2 and 1.3 ``final.def``, the grade's
``final.def`` and ``9_eco.def``, the derivative's ``final.def`` and ``9_eco.def`` and the
revision's ``metal/final.def``). Release 1.7's DEF equals run H of the development build
(runs/eco3-1.rst); its GDS differs only in the header's date. The lanes' own checks gave 12
passed, 0 failed on 1.1, 1.2, 1.3, the grade and 1.7, 13 on the derivative and 14 on the
revision; every abstract comparison passed, ``eco3-abstract`` among them::

    eco3-abstract: the LEF and the bump view equal release 1.3's

and ``eco3-timing`` passed in all four sessions, with ``up_input.ready`` at +2.4 ps and
``dma_input.ready`` at +14.7 ps in func at SS.

Exit status
===========

``make signoff`` ended with exit status 1 (make 2), after printing every lane and the memory
report. The only failure was in the layout lane: ``make eco3`` runs ``eco3-mutants``, which at
``87caa68`` failed on its five surviving mutants (29 of 34 killed), so that lane stopped before
the level's layout, and the sign-off step built the layout itself::

    29 of 34 mutants killed
    make[1]: *** [mk/eco3.mk:210: eco3-mutants] Error 1

``f6986d3`` lists the five survivors with their reasons (``eco/mutant_survivors.tsv``), after
which the target passes and fails on any other survivor or on a listed one that is killed. That
change has not been run through a whole ``make signoff``.

Release run
===========

``make release`` (``signoff run signoff/kelvin_aru_eco3.toml --release``) on the same build at
``87caa68`` (release-8), 08:08::

    SIGNOFF FAIL kelvin_aru_eco3 (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, faults

The release bars allow no open item, so the pending equiv row fails there; every other check
passed.
