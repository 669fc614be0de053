signoff-4: whole sign-off on rel-4
==================================

rel-4 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone of commit
``eb75c8f`` with an empty ``build/``: synthesis, the layout flow with the scan chains ordered by
clock leaf and the matched extraction, the GDS, the whole sign-off run, the project's own checks
and the hand-off views. The run ended::

    SIGNOFF PASS kelvin_aru: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: bench_beats_per_kilocycle=1000 bench_port_latency_cycles=5
      bench_verdict_latency_cycles=17 synth_cells=59387 die_area_um2=32123 core_area_um2=30561
      cell_area_um2=9946.1 wire_length_um=4.7256e+05 power_mw=98.948 period_ns=1
      setup_slack_ns=0.037386 hold_slack_ns=0.009055 timed_endpoints=51032 exceptions=16

    == checks: 6 passed, 0 failed (check-slvt, check-utilization, clock-skew, xprop,
       scan-shift, scan-order)

The outline meets its locked goal (``die_area_um2`` 32,123 against at most 32,124). The static
drop at the workload's power::

    VDD  Worstcase IR drop: 1.39e-02 V   Percentage drop  : 2.20 %
    VSS  Worstcase IR drop: 1.12e-02 V   Percentage drop  : 1.78 %

==========================  ===========  ===========
Figure                      signoff-3    signoff-4
==========================  ===========  ===========
Verdict                     PASS         PASS
Setup slack, func SS (ps)   +20.7        +37.4
Hold slack, FF (ps)         +4.9         +9.1
Setup slack, shift SS (ps)  +830.9       +831.5
Cell area (um2)             10,127       9,946
Wire length (um)            471,961      472,562
Power at the workload (mW)  98.70        98.95
IR drop VDD / VSS (%)       2.20 / 1.78  2.20 / 1.78
==========================  ===========  ===========

Power rose by 0.25 mW with 3,179 fewer cells. Hold and setup improved, so rel-4 is kept.

What the run did not judge or estimated
---------------------------------------

* ``antenna`` was not applicable: the ASAP7 technology LEF holds no antenna rules, so there is
  no ratio to hold a net to. Nothing stands in for it, and the router had no rule to repair to.
* The DRC deck ran on 66 of the die's 330 windows of 10 um, and 116,870 markers lie in 14 rules
  that stock ASAP7 blocks break too, which it does not judge.
* The fakeram macros are black boxes with their LEF pins in DRC and LVS, and ASAP7 has no LVS
  deck: the GDS metal and vias were traced to the cells' pins, with no device extraction.
* Paths through the fakeram macros rest on typical-only views, and their power is the
  specification's per-macro figure, so slack at the macros, power and IR drop are estimates.
* ``rtl`` is not a full proof: 510 of 37,759 compare points in the local tree rest on 20,000
  random cycles. ``equiv`` is a proof, with ``scan_en`` and ``test_mode`` at 0.
* Mode shift was not searched for crossings, and ``rst_n`` and ``presetn`` are bounded by
  set_max_delay alone.
* Mutant 25 survived again (``doc/verification.rst``).

Worst paths by class
--------------------

``make worst-paths RUN_NAME=signoff-4`` takes the worst setup path at SS and hold path at FF of
each class from sign-off's endpoint slacks, and reads each path in the router on the same layout
and parasitics to say what limits it. The slacks are sign-off's, in ps. Functional mode:

===================  ======  ==============================================  =======  ==========================================
Class                Setup   Limited by (setup)                              Hold     Hold path
===================  ======  ==============================================  =======  ==========================================
Accumulation loop    38.3    loc loop adder, 30 cells 824 ps, skew -10 ps    9.1      scan shift, loc tolerance loop adder
Checksum tree        44.2    loc tree max exponent to group sum, 22 cells    9.1      scan shift, up tree exponent to sign
Lane array           37.4    lane 13 adder, 24 cells 836 ps, skew -8 ps      9.9      scan shift, sideband pipe
SRAM read            701.9   hold SRAM 3, 240 ps clock-to-output             154.2    hold SRAM 0 read data
SRAM write           338.6   admit_stage_valid to hold SRAM 0 address,       10.7     staging pending data to bank 0 macro 2,
                             11 cells, skew -43 ps, 50 ps SRAM setup                  50 ps SRAM hold
Upstream inputs      71.1    up_valid to up_input.ready, 500 ps budget,      9.6      up_data[6] to the skid entry, min delay 0
                             16 cells 345 ps
DMA inputs           161.1   dma_valid to a clock gate enable, 116 ps early  15.7     dma_data[90] to stage data, 2 hold buffers
dn_ready             46.0    to an output-buffer clock gate enable, 550 ps   36.3     to store_write_pointer[0]
                             budget, 118 ps early
Downstream outputs   129.8   core reset sync to dn_valid, fanout 46          56.3     head_entry[155] to dn_data[155]
up_ready, dma_ready  180.5   core reset sync to dma_ready, fanout 46         105.3    up_input.ready to up_ready
Event outputs        219.9   core reset sync to evt_valid, fanout 36         57.1     verdict.out_entry[6] to evt_chunk[0]
Reset synchronizers  522.9   rst_n to core_reset_sync.stage[0], 1000 ps      11.7     scan shift, stage 1 to stage 2;
                             bound                                                    no hold path from the reset ports
APB crossing bound   831.5   apb_slave request to apb_bridge, 1000 ps bound  none     set_false_path -hold both ways
===================  ======  ==============================================  =======  ==========================================

In shift mode the hold rows are the same paths with the same slacks; every setup row but the APB
crossing bound (+831.5 ps, the mode's worst) has more than 5.5 ns, against the 10 ns shift clock.
The router reads the output-port paths 12 to 24 ps worse than sign-off; the cause was not traced,
and the slacks above are sign-off's.

The worst three setup paths are the lane adder (+37.4 ps), the local accumulator's loop adder
(+38.3 ps) and the local tree (+44.2 ps), each a long adder stage between two registers of the
frozen pipeline. Next would be SLVT on their few critical cells (the layout uses 10% SLVT against
a limit of 32%), then useful skew on the capturing leaf. The worst three hold paths (+9.1, +9.1,
+9.9 ps) are all shift paths between neighbours on a chain at the ECO's margin; ordering each
chain's leaf groups from late to early arrival would give them room without buffers.
