=======================================================
equiv-1: equivalence of the verdict latency level
=======================================================

Sign-off's ``equiv`` check of ``signoff/kelvin_aru_eco3.toml`` compares the final netlist of the
1.7 layout with a fresh synthesis of the patched RTL. In signoff-41, signoff-42 and the release
run of release-8 it ended with the same ``points.txt``::

    undecided registers checksum_checker.out_tolerance_unit.grid_sum_lower_2[10]
    ...
    undecided registers checksum_checker.out_tolerance_unit.grid_sum_upper_2[9]

These are ``grid_sum_lower_2[4]`` to ``[13]`` and ``grid_sum_upper_2[9]`` to ``[12]``, the upper
bits of the two stage-2 sums of grid weights in the output tolerance unit. The unit is the same
text in every release. Nothing else was listed: ports, outputs, clocks, resets, macros and the
other 12,120 registers were proved.

Diagnosis
=========

``scripts/cone_compare.py`` (``make eco3-cones``) reads four netlists and follows each register's data input back to
registers and ports. For every full or half adder cell in the cone it takes the set of registers
that the cell reads, and counts how many of those sets also occur in release 1.1's synthesis:

* rel11, release 1.1's synthesis (``build/synth``), whose tolerance unit the final netlist keeps;
* final, the 1.7 final netlist (``build/eco3/handoff/kelvin_aru.v``);
* clear, the counter clear copy's synthesis (``build/eco1/synth``), which sign-off proved
  against the 1.2 and 1.3 layouts;
* latency, the latency copy's synthesis as release 1.7 built it (``make eco3-cones`` now
  reads the synthesis of attempt 1 below in its place).

=========================  ===========  ===========  ===========  ===========
Register (adder cells,     rel11        final        clear        latency
same inputs as rel11)
=========================  ===========  ===========  ===========  ===========
grid_sum_lower_2[4]        72, 72       72, 72       66, 63       67, 36
grid_sum_lower_2[9]        105, 105     105, 105     100, 96      101, 49
grid_sum_lower_2[13]       121, 121     121, 121     116, 112     117, 58
grid_sum_upper_2[8]        88, 88       88, 88       94, 84       92, 69
grid_sum_upper_2[9]        93, 93       93, 93       100, 89      98, 71
grid_sum_upper_2[12]       107, 107     107, 107     113, 103     113, 78
grid_sum_upper_2[13]       106, 106     106, 106     113, 102     112, 77
=========================  ===========  ===========  ===========  ===========

Every cone reads the same registers in all four netlists (97 for the lower sum, 89 for the upper),
the registers keep their names and polarities, and no cone holds a constant that another lacks.
The final netlist has release 1.1's adders exactly, with the layout's sizing and buffers
around them. The counter clear copy has other gates around the adders, but 87 to 97% of its
adders add the same inputs as release 1.1's, so both netlists build the sums with the same
grouping of terms. The latency copy keeps 50 to 83%: its carry-save trees group the nine lower
terms and the eight upper terms differently. Two adder trees that associate the terms in another
order have few internal points in common, which is the hard case for a SAT-based equivalence
engine, and the 14 undecided registers are the upper bits of the trees that moved most. The low
bits and ``grid_sum_upper_2[8]`` and ``[13]`` were decided, where fewer terms meet or more of the
tree stayed.

The frozen script maps the unchanged unit differently because synthesis plans every sum of the
design from the order in which it meets the gates and from its timing estimate of the whole
design, and the patch changes both. Between the counter clear copy and the latency copy the
cell count went from 59,352 to 60,034, the ideal total negative slack from -12,256 to
-17,966 ps, and the latest path moved from the output tree to the local tree. The counter clear
patch did not move the sums; the latency patch moved these two.

Attempt 1: the latency copy built with release 1.1's operator choices
=====================================================================

The synthesis script now writes each run's operator choices to ``choices.txt``, and the latency
copy's synthesis reads release 1.1's (``SYNTH_LIKE`` in ``mk/eco3.mk``, ``tools/README.rst``).
It is still a synthesis of the patched RTL with the same script, libraries and constraints;
only the plan of each operator that the text still holds follows release 1.1. Release 1.1's
netlist, rerun with the choices report, was the same byte for byte (cmp). Synthesis reported
486 of 488 operators built as in release 1.1.

=========================  ===========  =====================
Register                   latency      latency, 1.1 choices
=========================  ===========  =====================
grid_sum_lower_2[4]        67, 36       66, 61
grid_sum_lower_2[9]        101, 49      100, 95
grid_sum_lower_2[13]       117, 58      116, 111
grid_sum_upper_2[9]        98, 71       97, 88
grid_sum_upper_2[12]       113, 78      111, 102
=========================  ===========  =====================

The equiv check alone, on a copy of the configuration that named the new netlist::

    PASS  equiv        6 of 6 items passed, 49 s
            note: compared only with scan_en = 0, test_mode = 0

against 860 s and 14 undecided registers before. ``make eco3-netlist`` proved the patched start
netlist equal to the new synthesis as well (EQUIVALENT, exit 0). No second or third attempt was
needed, and the ``tool:`` row was removed from ``signoff/pending``.

=======================  ==================  ==================
Synthesis figure         release 1.7         1.1 choices
=======================  ==================  ==================
Cells, registers         60,034, 12,134      59,736, 12,134
Estimate slack           6.0 ps              3.8 ps
=======================  ==================  ==================

The synthesis is only the reference of the check. The 1.7 layout was not changed.

Sign-off
========

signoff-50, the whole run of ``signoff/kelvin_aru_eco3.toml`` in the development build on 6
threads with ``--record`` and the pending row removed (24.5 min)::

    PASS  equiv        6 of 6 items passed, 266 s
    PASS  goals        18 of 18 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kelvin_aru_eco3: 30 passed; not applicable: antenna, levels, faults, record

The figures are signoff-42's (setup +2.9 ps at SS, hold +9.0 ps at FF, 97.54 mW, 17 cycles)
but for ``synth_cells``, 59,736 in place of 60,034, which is the reference synthesis. The
mutant check's draw left three survivors, as its notes list, and passed.
