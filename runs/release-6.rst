=============================================
signoff-27 to signoff-31 and release-6: release 1.5
=============================================

``make signoff THREADS=8`` ran from a clean checkout of ``f5fb9b9`` with an empty ``build/`` (a
link to an empty folder in /var/cache), as rel-10. It rebuilt the 1.1 layout (rel-10), the
counter ECO of release 1.2 (rel-10-eco1), the power recovery ECO of release 1.3 (rel-10-eco2), the
1.1 GHz grade (rel-10-fast, 6 threads) and the compact derivative (rel-10-compact, 6 threads),
and signed off each level, one whole sign-off at a time on 8 threads, with each level's checks
and views beside the next sign-off. A first start at ``7a8a445`` was stopped by hand after 14
minutes, in the 1.1 layout's sign-off, when the derivative's bump view was seen to name
``flow/bumps.csv`` in its header; ``f5fb9b9`` names the table it was written from.

Each routed DEF of releases 1.1 to 1.4 is byte for byte release 1.4's (``cmp`` against rel-9):
rel-10 ``build/layout/9_eco.def``, rel-10-eco1 and rel-10-eco2 ``final.def``, rel-10-fast
``build/fast/layout/9_eco.def``. rel-10-compact's ``9_eco.def`` is byte for byte the development
build's compact-3, and its synthesis is byte for byte rel-10-eco1's.

::

    signoff-27  SIGNOFF PASS kelvin_aru: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff-28  SIGNOFF PASS kelvin_aru_eco1: 31 passed; not applicable: antenna, levels, faults
    signoff-29  SIGNOFF PASS kelvin_aru_eco2: 31 passed; not applicable: antenna, levels, faults
    signoff-30  SIGNOFF PASS kelvin_aru_fast: 31 passed; not applicable: antenna, levels, faults
    signoff-31  SIGNOFF PASS kelvin_aru_compact: 31 passed; not applicable: antenna, levels, faults
    make signoff exit 0

Time and memory of each sign-off run (``scripts/memory_peaks.py`` on the run's logs; the largest
process is GNU time's peak resident size of the biggest process in the run, and the machine peak
is ``free``'s used memory, sampled every 5 s while the run lasted, with the other lane's layouts
or checks beside it)::

    kelvin_aru/j8:         21.5 min, exit 0, largest process 10.7 GB, machine peak 24.2 GB
    kelvin_aru_eco1/j8:    20.6 min, exit 0, largest process 10.3 GB, machine peak 25.8 GB
    kelvin_aru_eco2/j8:    20.4 min, exit 0, largest process 11.0 GB, machine peak 32.5 GB
    kelvin_aru_fast/j8:    20.9 min, exit 0, largest process 10.5 GB, machine peak 32.8 GB
    kelvin_aru_compact/j8: 18.8 min, exit 0, largest process  9.7 GB, machine peak 29.5 GB

The machine's used memory peaked at 33.6 GB of 47 GB over the whole run, which took 2 h 5 min.

The project's checks: 12 passed, 0 failed on rel-10, rel-10-eco1, rel-10-eco2 and rel-10-fast
(the eleven of release 1.4 and the new outline and pin check), and 13 passed, 0 failed on
rel-10-compact (with the spare table). ``eco1-abstract``, ``eco2-abstract`` and ``fast-abstract``
passed: the LEF and bump view of 1.2, 1.3 and the grade equal 1.1's. The views of the 1.0 GHz
block, the grade and the derivative were written to ``build/handoff``, ``build/fast/handoff`` and
``build/compact/handoff``. signoff-31's 102 figures equal signoff-26's (compact-3) but for the rtl
check's simulation time; the other four runs give release 1.4's figures (setup +33.4, +33.4,
+35.6, +20.9 ps; hold +8.8, +8.8, +9.0, +9.1 ps; 99.24, 99.24, 97.52, 104.76 mW).

Before this run, a ``make -n signoff`` in the development build, meant to print the new recipe,
ran it instead, since ``make -n`` runs lines that call ``$(MAKE)``: its sign-off commands ran for
real (signoff-25, the development build's 1.1 layout: SIGNOFF PASS, 30 passed, 19.7 min, largest
process 10.8 GB, machine peak 20.4 GB), while the sub-makes only printed. It tested the run
labels and scripts/memory_peaks.py and changed no layout.

One fault of the recipe showed in this run. The last lane, the derivative's checks and views, was
a brace group in the recipe's own shell, so its ``exit`` ended the recipe right after it: ``make
signoff`` exited with that lane's status, 0, and printed neither the lane logs nor the memory
report, which were read from ``build/lane-*.log`` and run by hand as above. Every sign-off run,
every lane and the layouts lane ended without a failure (the status the recipe would have
returned is therefore 0 as well). ``b4f312e`` runs each lane in a subshell; it has not been run
from a clean checkout.

``make release`` (``signoff run signoff/kelvin_aru_compact.toml --release``) ran on the same build
from the same checkout at ``f5fb9b9`` (release-6)::

    SIGNOFF PASS kelvin_aru_compact: 31 passed; not applicable: antenna, levels, faults

Later commits change no stage input of a layout or a sign-off configuration: ``e4a75d6`` gives the
spare cells a unit of their own in the picture scripts (``scripts/unit_map.py``,
``scripts/draw_layout.py``), ``b4f312e`` mends the recipe's lanes, and the rest touch the README,
doc/ and runs/.
