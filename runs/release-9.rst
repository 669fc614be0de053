============================================================
release-9: release 1.7.1, make signoff from a clean checkout
============================================================

``make signoff THREADS=8`` from a clean clone of ``edca13b`` with ``build/`` a link to an empty
folder (rel-13), started at 09:44 and ended at 12:53 (3 h 9 min). Every level was rebuilt from the sources
and signed off one whole run at a time, beside a second lane that built the layouts and then each
level's checks, views and seed sweeps.

Sign-off runs
=============

==========  ==========================  =============================================  =========  ============================
Run         Level                       Verdict                                        Time       Largest process, machine peak
==========  ==========================  =============================================  =========  ============================
signoff-51  ``kelvin_aru`` (1.1)        SIGNOFF PASS, 30 passed                        19.8 min   10.9 GB, 24.4 GB
signoff-52  ``kelvin_aru_eco1`` (1.2)   SIGNOFF PASS, 31 passed                        19.8 min   10.7 GB, 25.5 GB
signoff-53  ``kelvin_aru_eco2`` (1.3)   SIGNOFF PASS, 31 passed                        20.0 min   13.1 GB, 31.7 GB
signoff-54  ``kelvin_aru_fast`` (1.4)   SIGNOFF PASS, 31 passed                        19.4 min   12.9 GB, 32.3 GB
signoff-55  ``kelvin_aru_compact``      SIGNOFF PASS, 31 passed                        18.6 min   11.9 GB, 30.8 GB
            (1.5)
signoff-56  ``kelvin_aru_compact_eco``  SIGNOFF PASS, 31 passed                        17.7 min   9.6 GB, 28.3 GB
            (1.6)
signoff-57  ``kelvin_aru_eco3`` (1.7)   SIGNOFF FAIL, 30 passed; failed: equiv         20.4 min   10.9 GB, 29.2 GB
==========  ==========================  =============================================  =========  ============================

signoff-57 failed on the equivalence check with 7 registers of the output tolerance unit
undecided (``grid_sum_lower_2[6]``, ``[8]`` to ``[13]``)::

    ERROR equiv        5 of 6 items passed, 663 s
            error registers: 7 of 12134 registers' next states are undecided: ...
    SIGNOFF FAIL kelvin_aru_eco3 (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, faults

Its reference synthesis had 60,486 cells, where the development build's had 59,736
(signoff-50, runs/equiv-1.rst), from the same sources, script, constraints and operator
choices. It held 35,915 RVT cells and the development build's none. In the layout lane the
synthesis was made as a prerequisite of the patch proof (``make eco3-netlist``), whose
target-specific library list adds the RVT views for the patched netlist, and make passes such a
list on to the prerequisites that it builds from that target. In the development build the
synthesis had been made on its own (``make eco3-synth``). The RVT views changed the timing that
synthesis aims at, so the sums' adder trees moved again. The same synthesis run by hand with
and without the RVT views gave 60,520 and 60,034 cells without the operator choices, the latter
release 1.7's synthesis, which confirms that release 1.7's reference was built without them.

``7247535`` makes the list private to the proof and records the library list among the
synthesis stage's inputs, so the stage is redone when it changes. In the same build the
synthesis was then redone (``make eco3-netlist``: 0 RVT cells, equal byte for byte to the
development build's; the patch proof EQUIVALENT again), and the level signed off once more with
its own output folder:

::

    PASS  equiv        6 of 6 items passed, 195 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kelvin_aru_eco3: 31 passed; not applicable: antenna, levels, faults

This is signoff-58 (18.7 min, largest process 13.4 GB, beside the release run from its 7th
minute). Its figures equal signoff-50's, the reference synthesis's 59,736 cells included, and
its record check compared them with the rows that signoff-50 wrote.


Layouts and checks
==================

The routed DEFs of releases 1.1 to 1.7 equal release 1.7's (rel-12) byte for byte (``cmp`` of
``layout/final.def``, the 1.2 and 1.3 ``final.def``, the grade's and the derivative's
``final.def``, the revision's ``metal/final.def`` and the latency level's ``final.def``). The
latency copy's new synthesis is the reference of the equivalence check only, so the level's
layout did not change.

The lanes' own checks gave 12 passed, 0 failed on 1.1, 1.2, 1.3, the grade and 1.7, 13 on the
derivative and 14 on the revision; every abstract comparison passed, ``eco3-abstract`` among
them, and ``eco3-timing`` passed in all four sessions (``up_input.ready`` 36.2 to 2.4 ps and
``dma_input.ready`` 36.0 to 14.7 ps in func at SS). The layout lane's ``eco3-mutants`` killed 32
of 34 mutants, listed the two survivors and proved ``taken_queued_chunk`` again at both lane
counts. The seed sweeps, new in this run::

    inject: 300 seeds in 10 s, 299 passed, 1 failed (1 listed, 0 not listed), 0 listed seeds passed
    special: 300 seeds in 6 s, 300 passed, 0 failed (0 listed, 0 not listed), 0 listed seeds passed
    inject: 300 seeds in 9 s, 300 passed, 0 failed (0 listed, 0 not listed), 0 listed seeds passed   (latency copy)
    special: 300 seeds in 6 s, 300 passed, 0 failed (0 listed, 0 not listed), 0 listed seeds passed  (latency copy)

Exit status
===========

``make signoff`` printed every lane and the memory report and ended with exit status 1 (make
2). signoff-57 was the only failure; every lane passed. So release 1.7.1 did not get the single
whole run that the release asks for: releases 1.1 to 1.6 were signed off in it, and the latency
level only after the fix, in the same build. No whole ``make signoff`` has run at ``7247535``.

Release run
===========

``make release`` (``signoff run signoff/kelvin_aru_eco3.toml --release``) on the same build at
``7247535``, started at 12:53, beside signoff-58::

    PASS  equiv        6 of 6 items passed, 268 s
    SIGNOFF PASS kelvin_aru_eco3: 31 passed; not applicable: antenna, levels, faults

make exited 0.
