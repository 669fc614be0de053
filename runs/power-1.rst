==============================================
power-a to power-c: the power recovery ECO
==============================================

The runs were made in the development build p3, whose 1.1 layout and 1.2 ECO ``make`` rebuilt
byte for byte as the release build rel-7 had them (routed DEFs compared with ``cmp``), on 8
threads. doc/power_recovery.rst gives the breakdown, the methods and the rule.

Breakdown
=========

``scripts/power_groups.tcl`` on the whole run signoff-12 of release 1.2 (rel-7-eco1) gave the
run's figure to the microwatt::

    power_groups: corner SS internal 52.3315 switching 7.9746 leakage 2.9379 mW
    power_breakdown: .../kelvin_aru_eco1.tsv: 99.244 mW, as the run's figure

The groups of signoff-12 (mW; internal, switching, leakage, total), as ``make eco2-power``
printed them::

    Macros (their views) | 37.656, 0.101, 1.805, 39.561
    Macros (fixed figures) | 36.000, 0.000, 0.000, 36.000
    Register clock pins | 5.846, 0.000, 0.000, 5.846
    Registers | 3.241, 1.091, 0.345, 4.677
    Clock tree buffers | 1.978, 2.220, 0.176, 4.374
    Logic: Output tree and accumulator | 0.971, 1.037, 0.168, 2.176
    Logic: Local tree and accumulator | 0.684, 0.683, 0.097, 1.465
    Logic: Up tree and accumulator | 0.555, 0.671, 0.096, 1.323
    Logic: Lane array | 0.512, 0.553, 0.056, 1.121
    Functional hold buffers | 0.206, 0.252, 0.015, 0.473
    Port buffers | 0.165, 0.284, 0.013, 0.462
    Clock gates | 0.022, 0.007, 0.005, 0.034
    Scan hold buffers | 0.006, 0.003, 0.001, 0.011
    LVT | 61188, 11.725, 5.079, 0.682
    SLVT | 5256, 2.951, 2.795, 0.452

The other eleven units' logic draws 1.721 mW together (doc/power_recovery.rst has every group
before and after).

A first attempt with the kit's SRAM views in place of the run's own read 0.1 mW less switching
power, so the script reads the run's views. What-ifs on the same inputs, outside the flow, with
no timing bound: every standard cell outside the SRAMs at RVT gives 96.37 mW (-2.87 mW: logic
-1.69, registers -1.19); on the swapped layout every cell with a smaller permitted drive of the
same function and flavour at that drive (4,802 cells, 686 of them registers) gives -0.29 mW. The
hold buffers draw 0.48 mW in all.

Attempts
========

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Stage
     - Result
   * - power-a
     - Swap by the pin rule in one session with SS and FF.
     - 50,840 swaps. Own timing after the stage: setup +34.5 ps, but hold +6.8 ps at
       ``dma_input.store[0].entry[129]`` SI: its clock gate had been swapped, because the clock
       network's names came from the timer (``store[0]``) and the candidates' from the
       database (``store\[0\]``), so the 12 clock gates with brackets in their names were
       offered. The capture clock arrived 5.0 ps later.
   * - power-b
     - power-a with the names unescaped.
     - 50,883 swaps, hold unchanged at +9.05 ps. ``check_floors.py`` failed at func SS: 24
       endpoints fell up to 0.9 ps under the 35.4 ps floor (worst +34.5 ps), each behind a pin
       whose worse path hid the loss, and one scan input lost 0.17 ps at shift FF. The
       endpoint check (``eco/recovery_check.tcl``) was added and undid 177 swaps. Sign-off
       signoff-13 failed ``electrical``: 38 pins over the 320 ps slew limit, worst
       ``hold7141/Y`` 368.2 ps, behind hold buffers swapped to RVT on long nets. Figures:
       setup +35.6 ps, hold +9.0 ps, power 97.52 mW.
   * - power-c
     - power-b with the slew guard in the endpoint check.
     - 50,883 swaps, 253 undone (176 for slack and 76 for slew at func SS, 1 for slack at
       shift FF), 50,630 kept. Sign-off signoff-14 (with ``--record``): ``SIGNOFF PASS
       kelvin_aru_eco2: 30 passed; not applicable: antenna, levels, faults, record``.

Timing
======

``make eco2-timing`` on power-c, against release 1.2 on the same extractor (endpoints of
registers and macros):

=============  =============  =============  ==================================
Session        1.2 worst      1.3 worst      Largest loss at one endpoint
=============  =============  =============  ==================================
func SS        +32.345 ps     +35.137 ps     242.0 ps (297.7 to 55.7 ps)
func FF        +9.050 ps      +9.050 ps      4.3 ps (101.9 to 97.6 ps)
shift SS       +831.125 ps    +766.593 ps    242.0 ps
shift FF       +9.050 ps      +9.050 ps      4.3 ps
=============  =============  =============  ==================================

The worst setup endpoint gained 2.8 ps, since the RVT cells that its paths now drive load them
less. The setup slack distribution at func SS moved down towards the floor, as the rule intends:

===============  ==============  ==============
Slack (ps)       1.2 endpoints   1.3 endpoints
===============  ==============  ==============
under 35         9               0
35 to 50         50              1,395
50 to 75         349             511
75 to 100        630             399
100 to 150       631             690
150 to 200       294             727
200 to 300       1,894           3,422
300 to 500       4,174           1,442
500 to 1000      17,016          16,461
1000 and more    128             128
===============  ==============  ==============

The nine endpoints under 35 ps on 1.2 lost nothing. The largest port arrival moves were
92.4 ps later at ``dma_ready`` (func SS) and 0.7 ps earlier at ``dn_data[1]`` (func FF); the
port groups' slack against their budgets is in sign-off's timing below.

Checks that were seen to fail
=============================

- ``check_floors.py`` failed on power-b's stage output (24 endpoints), and again on power-c with
  the floor raised to 36 ps (154 endpoints).
- ``compare_model_power.py`` failed on a copy of the SS power run with 2 mW taken off the
  internal power ("SS dynamic: model 96.306 mW, block 94.306 mW, 2.12% FAIL"); on the true run
  the SS model of rel-7-eco1 read back 96.306 mW dynamic and 2.938 mW leakage, 0.00% off.

Sign-off
========

signoff-13 judged power-b and signoff-14 power-c, on the dev build; signoff-14 wrote the
recovery configuration's rows of runs/signoff.csv. Lines of signoff-14::

    PASS  electrical   13 of 13 items passed
    PASS  frozen       10 of 10 items passed
    ir drop/VDD pass 2.1754 % (at most 2.4), 13.7 mV at sig_store.low_words.macro
    goals power_mw pass 97.52 (at most 97.6)
    goals cells_resized pass 50630 (at most 50630)
    slack setup/func/SS pass 0.035599 ns, lane_array.g_lane[1].adder.magnitude_sum_2[0] to
        lane_array.g_lane[1].adder.sum[3]
    slack hold/func/FF pass 0.009042 ns, apb_bridge.response_rdata[10] to apb_bridge.response_error SI
    SIGNOFF PASS kelvin_aru_eco2: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` reported no change in ports, pins, pin order, outline, clock tree, placement, logic
or M8 to M9, with 50,630 cells resized and nothing added, removed, moved or routed, so
``frozen.except`` is empty. The project's checks on power-c (``make eco2-checks``) gave 11
passed, 0 failed, and ``make eco2-abstract`` found the LEF and the bump view byte for byte those
of the 1.1 layout once the RVT implants were left out of the abstract's obstructions; before
that it failed on two obstructions over the die on RVTN and RVTP.
