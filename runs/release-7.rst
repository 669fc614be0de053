==============================================
release-7: release 1.6, make signoff from clean
==============================================

A clean checkout of ``c051536`` in its own folder, with ``build/`` a link to an empty folder,
ran ``make signoff THREADS=8`` (rel-11, 2 h 36 min from synthesis to the memory report) and then
``make release`` on the same build. The commits after ``c051536`` change documents, records and
pictures only.

===========================  =========  ==========================================================
Level                        Run        Verdict
===========================  =========  ==========================================================
1.1 (``kelvin_aru``)         signoff-35 SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels, faults
1.2 (``kelvin_aru_eco1``)    signoff-36 SIGNOFF PASS, 31 passed; not applicable: antenna, levels, faults
1.3 (``kelvin_aru_eco2``)    signoff-37 SIGNOFF PASS, 31 passed; not applicable: antenna, levels, faults
1.4 (``kelvin_aru_fast``)    signoff-38 SIGNOFF PASS, 31 passed; not applicable: antenna, levels, faults
1.5 (``kelvin_aru_compact``) signoff-39 SIGNOFF PASS, 31 passed; not applicable: antenna, levels, faults
1.6 (revision)               signoff-40 SIGNOFF PASS, 31 passed; not applicable: antenna, levels, faults
1.6 release run              release-7  SIGNOFF PASS, 31 passed; not applicable: antenna, levels, faults
===========================  =========  ==========================================================

``make signoff`` printed each lane's log and ended::

    == signoff: exit status 0

and make itself exited 0, the first clean run of the recipe with each lane in a subshell. The
routed DEFs of releases 1.1 to 1.5 equal release 1.5's (rel-10) byte for byte under ``cmp``
(``layout/9_eco.def``, ``eco1`` and ``eco2`` ``final.def``, ``fast`` ``9_eco.def``, ``compact``
``final.def``), and the revision's DEF equals the development build's halt-1. The derivative's
GDS differs from rel-10's only in the header's date. The revision's record check compared its
figures with the rows of signoff-34 and passed 18 of 18 items.

Lanes: layouts (the revision's benches 22/0 unit, 12/0 Verilator, 10 passed and 2 listed
misses four-state, 38 of 38 mutants killed, the stage with 0 cells changed and 0 router
violations, mask list PASS), and the checks of each level: 12 passed on 1.1, 1.2, 1.3 and 1.4,
13 on the derivative, 14 on the revision, whose lane also passed the endpoint comparison in
all four sessions and ``compact-eco-abstract``::

    compact-eco-abstract: the LEF and the bump view equal those of release 1.5's derivative

The revision's figures equal the development build's signoff-34: setup +34.088 ps, hold
+10.033 ps, power 99.5728 mW, drop 1.79% and 1.74%, 30 nets rerouted, and clock insertion
267.2 ps and skew 51.4 ps at SS in the project's check. The models read back 99.57, 102.94 and
111.42 mW at SS, TT and FF.

Memory (``scripts/memory_peaks.py``; the machine peak counts the other lane's jobs):

=========================  ========  ================  ============
Run                        Minutes   Largest process   Machine peak
=========================  ========  ================  ============
``kelvin_aru``             18.7      10.8 GB           23.5 GB
``kelvin_aru_eco1``        18.1      11.3 GB           25.6 GB
``kelvin_aru_eco2``        19.2      13.4 GB           32.1 GB
``kelvin_aru_fast``        20.4      12.6 GB           33.5 GB
``kelvin_aru_compact``     19.8      10.3 GB           30.0 GB
``kelvin_aru_compact_eco`` 20.2      10.8 GB           26.0 GB
=========================  ========  ================  ============

The release run (``make release``) ran beside the revision's checks lane, took 1,312 s and
its largest process reached 9.8 GB. CI (``.ci/run`` with an empty home) on a clean clone of
``03abdda``, which adds documents to ``c051536``, gave 15 passed, 0 failed in 710 s of steps
on 6 threads, beside this build.
