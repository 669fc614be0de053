signoff-3: whole sign-off on rel-3
==================================

The third whole run judged rel-3, the release build of the frozen RTL from committed files
(``make gds final-timing``, then ``signoff run signoff/kelvin_aru.toml -j 8 --record``). It
gave the sign-off verdict::

    SIGNOFF PASS kelvin_aru: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: bench_beats_per_kilocycle=1000 bench_port_latency_cycles=5
      bench_verdict_latency_cycles=17 synth_cells=59387 die_area_um2=32123 core_area_um2=30561
      cell_area_um2=10127 wire_length_um=4.7196e+05 power_mw=98.697 period_ns=1
      setup_slack_ns=0.020658 hold_slack_ns=0.004854 timed_endpoints=51032 exceptions=16

The three misses of signoff-2 are gone: structure passes with apb_pwdata[31:23] listed,
electrical passes now that dma_valid keeps its port buffer, and gatesim passes all 24 items on
the synthesized and final netlists with the sequencer fix. The static drop at the workload's
power stays within the 2.4% limit on both rails::

    VDD  Worstcase IR drop: 1.38e-02 V   Percentage drop  : 2.20 %
    VSS  Worstcase IR drop: 1.12e-02 V   Percentage drop  : 1.78 %

==========================  ===========  ===========
Figure                      signoff-2    signoff-3
==========================  ===========  ===========
Verdict                     FAIL         PASS
Setup slack (ns)            0.0336       0.0207
Hold slack (ns)             0.0047       0.0049
Power at the workload (mW)  98.96        98.70
IR drop VDD / VSS           2.20 / 1.78  2.20 / 1.78
Failed checks               4            0
==========================  ===========  ===========

What the run left out or estimated, as its notes say:

* The DRC deck ran on 66 of the die's 330 windows of 10 um, the sign-off's own sample, and
  118,298 markers lie in 14 rules that stock ASAP7 blocks break too, which it does not judge.
* The fakeram macros are black boxes with their LEF pins in DRC and LVS, and ASAP7 has no LVS
  deck: the GDS metal and vias were traced to the cells' pins, with no device extraction.
* Paths through the fakeram macros rest on typical-only timing views, and their power is the
  specification's per-macro figure, so slack at the macros, power and IR drop are estimates.
* rtl is not a full proof: 508 of about 37,800 compare points in the local tree rest on 20,000
  random cycles. equiv is a proof, with scan_en and test_mode at 0.
* Mode shift was not searched for crossings, and the port budgets of rst_n and presetn are
  bounded by set_max_delay alone.
* One mutant (25) survived; it changes bits that no used beat reaches (doc/verification.rst).
