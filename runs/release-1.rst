============================================
signoff-5 and release-1: release 1.0 (rel-5)
============================================

rel-5 is ``make signoff`` from a clean checkout of ``be744f0`` with an empty ``build/`` on 8
threads, followed by ``make release`` on the same build. The routed DEF is byte for byte that of
rel-4, so the layout, its figures and runs/signoff.csv are unchanged.

::

    signoff-5  SIGNOFF PASS kelvin_aru: 30 passed; not applicable: frozen, antenna, levels, faults
    release-1  SIGNOFF PASS kelvin_aru: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` passed in both, 18 of 18 figures within 2% of runs/signoff.csv. The release run applied
the release bars and found nothing open among sign-off's own checks.

.. list-table:: Project checks in the same ``make signoff``
   :header-rows: 1

   * - Check
     - Result
   * - ``check-slvt``
     - PASS, 9.96% SLVT of 66,136 cells
   * - ``check-utilization``
     - PASS, 52.04% at the start, 54.00% final
   * - ``clock-skew``
     - PASS, insertion 286.4 ps, skew 45.0 ps at SS
   * - ``xprop``, ``scan-shift``, ``scan-order``
     - PASS
   * - ``handoff-sdc``
     - PASS, functional port slacks within 0.001 ps of the block's constraints, at most 0.46 ps
       better than sign-off's
   * - ``handoff-model``
     - FAIL at SS, TT and FF, DMA hold 2.9 to 3.2 ps better through the models
       (signoff/pending, runs/handoff-1.rst)
   * - ``handoff-abstract``
     - PASS

``make signoff`` stopped after the failed check, before the GDS copy and the IR map of the
hand-off, which ``make handoff`` then wrote from the same commit. The Makefile now builds the
views even where a check fails.
