================================================
eco3-2: sign-off of the verdict latency level
================================================

Whole sign-off runs of ``signoff/kelvin_aru_eco3.toml`` in the development build on 8 threads,
on run H of runs/eco3-1.rst.

signoff-41
==========

The first whole run, before the mutant tests of runs/latency-2.rst were added to the bench::

    ERROR equiv        5 of 6 items passed, 860 s
            error registers: 14 of 12134 registers' next states are undecided: checksum_checker.out_tolerance_unit.grid_sum_lower_2[10], ...
    SIGNOFF FAIL kelvin_aru_eco3 (not signed off): 29 passed; failed: equiv, record; not applicable: antenna, levels, faults

The 14 registers (``grid_sum_lower_2[4]`` to ``[13]`` and ``grid_sum_upper_2[9]`` to ``[12]`` of
the output tolerance unit) lie outside the patch. The check compares a fresh synthesis of the
patched RTL with the final netlist, whose tolerance unit is release 1.1's synthesis, and the
engine stops at its conflict limit there. The same check passed on releases 1.2 and 1.3 with the
synthesis of the counter clear copy. That the fresh synthesis maps the unit's adders differently
is the likely cause; the two netlists of the unit were not compared. The record check failed because the level had no rows in runs/signoff.csv yet.

A run of the equiv check alone with ``patience = 4`` in a copy of the configuration (8.9 min)
left the same 14 registers undecided. The equivalence tool's own proof of the same synthesis
against the patched netlist that the layout stage places, ``make eco3-netlist``, ended::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming inputs held at constants: scan_en=0

and sign-off's rtl check, which compares the final netlist with the patched RTL, passed. The
item stands in signoff/pending with a reason starting with ``tool:``.

signoff-42
==========

The run with ``--record``, on the bench with the mutant tests, which wrote the level's rows of
runs/signoff.csv::

    PASS  goals        18 of 18 items passed, 0 s
    SIGNOFF OPEN kelvin_aru_eco3 (not signed off): 29 passed; open: equiv; not applicable: antenna, levels, faults, record

=====================================  ====================  ====================
Figure                                 Release 1.3           signoff-42
=====================================  ====================  ====================
Setup at SS, func and shift            +35.6 ps, +766.6 ps   +2.9 ps, +766.6 ps
Hold at FF, func and shift             +9.0 ps, +9.0 ps      +9.0 ps, +9.0 ps
Workload power at SS; leakage          97.52 mW; 2.43 mW     97.54 mW; 2.44 mW
Static drop at workload power          2.18%                 2.18%
Clock latency and skew (sign-off)                            248.3 ps, 23.9 ps
Cells added, removed, moved, resized                         305, 0, 0, 0
Nets rerouted; router violations                             426; 0
Throughput; port and verdict latency   1000; 5, 17           1000; 5, 17 (largest over the runs 17)
Wire length                                                  481,629 um
=====================================  ====================  ====================

Power, leakage and drop rest on the SRAM views and are estimates. The setup margin is the
patch's AND gate in front of ``up_input.ready``.
