===============================================================
halt-1: the metal revision on release 1.5's routed derivative
===============================================================

The revision's first layout, ``make compact-eco-layout`` in the development build on 8 threads,
from compact-3's routed database (``build/compact/layout/9_eco.odb``, rebuilt byte for byte after
the file openings were cut). ``eco/find_terms.py`` found each net that the patch reads by its
function over 4,096 random register states: one net each for the result's flag, the limit of the
result's slot, the parity event, the limit of the parity slot and the inverted ``STATUS``
decode, eight copies of the inverted core reset, and the read value of bits 5 and 6 at the ``B3``
input of each read data register's ``AO332``. The stage then printed, before choosing::

    halt_cause: halted at 157.8/179.1 ps, hold slack 29.5 ps at D and 81.0 ps into STATUS bit 0
    halt_cause: hold window of a cause register: early arrival >= 86.7 ps, late arrival <= 198.6 ps (margin 10 ps)
    halt_cause: storage group spare_49, term group spare_46, read group spare_51
    halt_cause: 16 spare cells used
    halt_cause: 14 new nets, 11 nets tapped
    halt_cause: wires removed from 5 nets that lost a pin
    halt_cause: global route, FF hold at spare_49_ff0/D 42.7 ps
    halt_cause: global route, FF hold spare_49_ff0 to regfile.acc_rdata[5]$_DFFE_PP_/D 53.5 ps
    halt_cause: global route, FF hold at spare_49_ff1/D 43.9 ps
    halt_cause: global route, FF hold spare_49_ff1 to regfile.acc_rdata[6]$_DFFE_PP_/D 52.1 ps
    halt_cause: 69196 routed nets held
    halt_cause: 0 cells added, removed, moved or resized
    halt_cause: 0 router violations left

The detailed route took 20 s. A comparison of the nets section of the two DEFs finds exactly 30
nets changed: the 14 new ones, the 11 tapped ones and the 5 that lost a pin. No clock net and
no neighbour moved. A second run of the stage gave the same DEF byte for byte.

Trial with the patch held to M2 to M4
-------------------------------------

To cut fewer masks, a trial routed the patch with ``set_routing_layers -signal M2-M4`` and the
detailed route's top layer at M4, on 4 threads in a build folder of its own. The router counted
every held wire above M4 as a violation and did not close::

    [WARNING DRT-9910] 15483 violations are left after 8 rounds; this call does not close the route.

The stage keeps the layout's own layers (M2 to M7), and the masks that change are M1 to M7 and
V1 to V6 (``make compact-eco-masks``, 13 layers, every one a routing metal or via).

Timing after the route
----------------------

``make compact-eco-timing`` extracted the revision and timed every endpoint in both modes at SS
and FF against compact-3. At FF no endpoint lost more than 0.72 ps. At SS 39 endpoints (func) and
40 (shift) lost more than 1 ps on paths through the tapped nets, at most 33.8 ps at
``verdict.signature_write`` behind the result's valid register, whose QN gained a NOR input and
wire; each keeps at least 260 ps. Two endpoints in func and four in shift lost 1.0 to 3.8 ps on
paths outside the patch, from the coupling of new wires beside old ones, and keep at least
632 ps (func) and 820 ps (shift); the check lets such a loss stand where the endpoint keeps the
start's worst slack of its session and 1 ps over it. The new paths:

==============================================  ==========  ==========
Path                                            Setup, SS   Hold, FF
==============================================  ==========  ==========
Into ``spare_49_ff0`` (HALT_FAILED)             +435.9 ps   +40.4 ps
Into ``spare_49_ff1`` (HALT_PARITY)             +458.7 ps   +41.1 ps
``spare_49_ff0`` to ``acc_rdata[5]``            +739.0 ps   +48.7 ps
``spare_49_ff1`` to ``acc_rdata[6]``            +738.7 ps   +48.4 ps
==============================================  ==========  ==========

signoff-32, a partial run (``--only`` frozen, equiv, rtl, structure, slack, electrical, clocks,
power, ir, goals, routing, placement), passed every check it ran but the goals, which failed only
on the three bench figures that the bench, left out, did not measure. Its figures against
signoff-31: setup +34.1 ps and hold +10.0 ps unchanged, power 99.5728 against 99.5726 mW, clock
latency 239.73 against 239.73 ps, skew 37.64 against 37.61 ps, drop unchanged, wire length
502,722 against 502,545 um, 30 nets rerouted, 0 cells added, removed, moved or resized.

Sign-off and the project's checks
---------------------------------

signoff-33, the first whole run (``make compact-eco-signoff --record``), failed the design check
alone::

    FAIL  design       13 of 14 items passed
            fail bench/runs: 14 runs (at most 12)
    SIGNOFF FAIL kelvin_aru_compact_eco (not signed off): 29 passed; failed: design

The bench patch had added two runs to the twelve. The patched testbench now chains the halt
cause test ahead of ``inject`` at seed 3 and ``special`` at seed 4 (``+then``), which keeps
twelve runs; the rows that signoff-33 wrote were taken back. signoff-34 (8 threads, 1,135 s,
largest process 10.2 GB, ``--record``) ended::

    SIGNOFF PASS kelvin_aru_compact_eco: 30 passed; not applicable: antenna, levels, faults, record

with gatesim passing all twelve runs on both netlists, equiv and rtl passing (508 of 37,836
rtl compare points rest on random cycles, the checksum trees' adders as in earlier releases),
frozen with 0 changes in every kept item and 30 nets rerouted, and all 31 goals met.

The first call of ``make compact-eco-checks`` ran in a sub-make whose build folder was
``build/compact_eco``, and with the revision at ``build/compact_eco/layout/final.def`` the
sub-make took the block flow's rule for that file and laid the patched synthesis out afresh in
its place; the chain check then failed on the fresh layout. The revision now stands in
``build/compact_eco/metal``, which no flow rule names, and its DEF was unchanged. The checks
then gave 14 passed, 0 failed: SLVT 11.85%, utilization 60.40% and 62.97%, clock insertion
267.2 ps and skew 51.4 ps at SS, X check, scan shift through 16 chains of 12,238 flops with the
two used spare flops in them, chain order, port cells, outline and pins, hand-off SDC, models
12/0, abstract, access, spare table (624 cells, 16 used) and mask list (13 layers, all routing
metals and vias). The revision's LEF and bump view equal release 1.5's derivative (rel-10)
byte for byte; in the development build the derivative's own bump view was older than the
rule that names its table, so ``make compact-eco-abstract`` failed there on its first line
alone.
