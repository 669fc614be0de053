==================================================
compact-3: the derivative as built for release 1.5
==================================================

compact-2 (runs/compact-2.rst) with the routed ECO keeping 10 ps of hold in place of 9 ps
(``eco_hold_margin`` in flow/grades/compact.tcl). The development build ran ``make compact`` on 6
threads; every stage before the ECO gave compact-2's results again (the same figures before the
ECO: setup +29.1 ps, hold +5.7 ps in func), and the ECO added 188 cells in func (93 in compact-2)
and 13 in shift. No router violation was left. Routed timing: setup +29.1 ps (func SS) and
+802.9 ps (shift SS), hold +10.0 ps at FF in both modes.

signoff-26 (``make compact-signoff THREADS=14 SIGNOFF_FLAGS=--record``, 1,054 s, largest process
10.9 GB) wrote the derivative's rows of ``runs/signoff.csv`` and ended::

    SIGNOFF PASS kelvin_aru_compact: 30 passed; not applicable: antenna, levels, faults, record

with ``record`` not applicable since that run wrote the rows. Figures (power, leakage and drop
rest on the SRAM views and are estimates):

=========================================  ===============================================
Figure                                     signoff-26
=========================================  ===============================================
Setup at SS, func / shift                  +34.1 ps / +802.9 ps
Hold at FF, func / shift                   +10.0 ps / +10.0 ps
Workload power at SS; leakage              99.57 mW; 3.05 mW
Static drop at workload power, VDD / VSS   1.79% (11.2 mV at sig_store.low_words) / 1.74% (11.0 mV)
Die area; core area; routed utilization   27,777 um2; 26,326 um2; 62.97%
Placed cells; synthesized; cell area       66,181; 59,352; 10,026 um2
Wire length                                502,545 um
Router violations, opens, shorts           0, 0, 0
Frozen against the 1.2 layout              ports: 0 changes, pin order: 0 changes
Equivalence with the synthesis             317 of 317 outputs, 12,207 of 12,207 registers
Die area goals                             27,777 um2, at most 32,124 (block) and 28,250 (derivative)
=========================================  ===============================================

The project's checks on compact-3 (``make compact-checks`` targets with the derivative's
variables, then the views): 13 passed, 0 failed. SLVT 11.85%, starting utilization 60.40% (at
least 60%), routed 62.97%, clock insertion 267.2 ps and skew 51.3 ps at SS, port cells within
4.00 um (``pclk``), outline 3:2 and every pin on its edge and layer, chain order, scan shift
through 16 chains of 12,238 flops, X check, hand-off SDCs (every port within 1 ps), models at SS,
TT and FF (12 passed; power read back: 99.57, 102.94 and 111.42 mW; leakage 3.049, 1.968 and
1.902 mW), abstract (read back with the technology LEF alone), pin access from a top (every net
routed, no violation), spare table (624 cells in 52 groups, 104 flops, 0.94% of 66,181 cells).
The IR map at 1.25 times the workload power reads 14.06 mV (2.23%) on VDD and 13.73 mV (2.18%) on
VSS. The model's clock insertion at SS is 207.5 to 263.2 ps.
