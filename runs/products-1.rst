=====================================================================
products-1: the three products of release 1.8, laid out afresh
=====================================================================

Release 1.8 builds the 1.0 GHz block, the 1.1 GHz grade and the compact derivative from patched
copies of the frozen RTL (doc/plan.rst, Products of release 1.8), each through the whole flow,
in the development build on 8 threads (the block) and 6 threads (the grade and the derivative).
A layout took 5 to 8 minutes from synthesis to GDS. The rows are in the run table as block-1 and
block-2, fast-3 and fast-4, compact-4 and compact-5.

First layouts
=============

The grade's floorplan stopped at once: its netlist at 909 ps with the latency fix asks for 266
row pairs at 52%, and the floorplan stops above the frozen 263 plus 2. The grade's settings allow
three (``frozen_pairs_over``), and it starts at 52.8%.

Every first layout met setup and routed without violations, but none kept the 9 ps of hold at FF
that the integration notes build on::

    block-1    report_final: mode func corner ff ... hold_wns_ps 9.1
    fast-3     report_final: mode func corner ff ... hold_wns_ps 8.9
    compact-4  report_final: mode func corner ff ... hold_wns_ps 8.5

Sign-off read 8.93 ps on block-1 (signoff-59, whose only failure was the record check, as no row
of the level existed yet). The routed ECO repairs hold in the func session on the extraction of
the layout it starts from, and then routes its new cells, so the repaired endpoints come out
0.5 to 1.5 ps under the margin. The derivative's ECO already kept 10 ps and still ended at 8.5.

Second layouts
==============

The ECO's rounds became a setting (``eco_modes``, release 1.1's ``func shift`` by default). The
three products run ``func shift func shift`` with a margin of 10 ps, so that a second func round
times the routed result and repairs what is left, and a second shift round checks scan shift
again. A round with nothing under the margin writes its input unchanged.

==========  ===================================  ============================  =================
Layout      First func round                     Second func round             Hold at FF, flow
==========  ===================================  ============================  =================
block-2     61 cells, hold 3.3 -> 10.0 ps        unchanged                     +10.0 / +9.8 ps
fast-4      463 cells, hold -0.6 -> 9.6 ps       18 cells                      +10.1 ps
compact-5   48 cells, hold 4.2 -> 8.5 ps         1 cell                        +10.1 ps
==========  ===================================  ============================  =================

signoff-60 (block-2, ``--record``) and signoff-61 (fast-4, ``--record``) gave SIGNOFF PASS::

    signoff-60  setup_slack_ns=0.034591 hold_slack_ns=0.009596 power_mw=98.785
    signoff-61  setup_slack_ns=0.019949 hold_slack_ns=0.00994  power_mw=104.86

Power recovery on the block
===========================

block-2 draws 98.79 mW, against 97.54 mW for the 1.0 GHz block of release 1.7.1, whose layout
carried release 1.3's threshold swap. The block takes the same stage (``make block-recovery``)
with floors of 36.6 ps for setup and 11.6 ps for hold, signoff-60's figures with the guard of
2 ps::

    power_recovery: 64397 cells offered, setup floor 36.6 ps, hold floor 11.6 ps
    power_recovery: before, worst setup 33.780 ps, worst hold 10.042 ps
    power_recovery: after, worst setup 33.684 ps, worst hold 10.309 ps
    recovery_check: func ss: 185 cells back to their start flavour

49,763 cells were swapped and 186 of them undone in the first check round (185 at func SS, 1 at
shift FF); the second round undid none. signoff-63 (block-3, ``--record``) gave SIGNOFF PASS, and signoff-62 (compact-5,
``--record``) before it::

    signoff-62  setup_slack_ns=0.027734 hold_slack_ns=0.010111 power_mw=99.494
    signoff-63  setup_slack_ns=0.036624 hold_slack_ns=0.009744 power_mw=97.089

==========================  ===================  ===================  ===================
Figure                      block-2 (signoff-60) block-3 (signoff-63) 1.7.1 (signoff-58)
==========================  ===================  ===================  ===================
Setup at SS, func           +34.6 ps             +36.6 ps             +2.9 ps
Setup at SS, shift          +829.7 ps            +766.2 ps            +766.6 ps
Hold at FF                  +9.6 ps              +9.7 ps              +9.0 ps
Workload power at SS        98.79 mW             97.09 mW             97.54 mW
==========================  ===================  ===================  ===================

Shift setup falls by 63 ps, as in release 1.3, since the floor lets every endpoint above 36.6 ps
lose slack down to it, and the shift paths at 100 MHz keep hundreds of ps.

Not run here: the project's own checks and views of each product, which ``make signoff`` runs
beside the next sign-off (runs/release-10.rst).
