=====================================================
compact-2: the derivative's first layout, with spares
=====================================================

The first whole layout of the derivative (``make compact``, development build, 6 threads), with
the outline of compact-1 and the spare cells of doc/plan.rst (Compact derivative, Spare cells),
and its whole sign-off run signoff-24 (``make compact-signoff``, 8 threads). It showed one miss
against the derivative's targets: hold at FF of 8.93 ps at sign-off, under 9 ps.

Spares, as the stitching stage placed them::

    spares: lane array box 14.4 26.9 47.6 110.7 um
    spares: 62435 cells, 52 groups of 12 for about 1.0%
    spares: 624 spare cells in 52 groups

Flow figures (each mode and corner of the ECO stage and the routed timing in a session of its own):

===============================  ================================================
Stage                            Figures
===============================  ================================================
Clock tree                       12,170 sinks (the 104 spare flops among them)
Global route                     setup +8.6 ps at SS, hold +19.2 ps (SS) / +5.0 ps (FF);
                                 no gcell edge over capacity, 18 over the derated one
Detailed route                   0 router violations
ECO, func                        before: setup +29.1 ps, hold +5.7 ps; 93 cells added
ECO, shift                       before: hold -31.4 ps; 9 cells added
Routed timing                    setup +29.1 ps (func SS), +802.9 ps (shift SS);
                                 hold +9.0 ps at FF
===============================  ================================================

signoff-24 ended "SIGNOFF FAIL kelvin_aru_compact (not signed off): 30 passed; failed: record; not
applicable: antenna, levels, faults": every check passed but ``record``, since
``runs/signoff.csv`` had no rows for the derivative yet. Its peak memory was 10.7 GB (8 threads,
1,093 s). Figures:

=========================================  ===============================================
Figure                                     signoff-24
=========================================  ===============================================
Setup at SS, func / shift                  +34.1 ps / +802.9 ps
Hold at FF (both modes)                    +8.93 ps, under the 9 ps target
Workload power at SS                       99.57 mW (leakage 3.05 mW); estimate
Static drop, VDD / VSS                     1.79% / 1.74%; estimate
Die area, utilization routed               27,777 um2; 62.94%
Placed cells; synthesized                  66,082; 59,352
Router violations, opens, shorts           0, 0, 0
Frozen against the 1.2 layout              ports and pin order: 0 changes
Equivalence with the synthesis             317 of 317 outputs, 12,207 of 12,207 registers' next states
=========================================  ===============================================

The project's checks on the layout (``make compact-checks`` targets run one by one before the
sign-off run had ended): SLVT 11.87%, starting utilization 60.40% (at least 60%), routed 62.94%,
outline and pins, port cells (farthest ``pclk`` at 4.00 um), chain order, spare table (624 spare
cells in 52 groups, 104 flops, 0.94% of 66,082 cells), clock insertion 266.8 ps and skew 51.1 ps
at SS, X check and scan shift through 16 chains of 12,238 flops all passed.

The ECO kept 9.0 ps of hold in its own timing on the sign-off extractor's parasitics, and sign-off
read 0.07 ps less, within the 1 ps that runs/corr-1.rst found between the two. The derivative's
ECO therefore keeps 10 ps (``eco_hold_margin`` in flow/grades/compact.tcl), which compact-3 gives.
