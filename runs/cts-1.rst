Clock tree buffers and hold margin
==================================

The first clock trees were built from the southwest clock pin with the stock tree builder, clock
wires estimated on M5, ``BUFx12_ASAP7_75t_L`` (LVT) buffers and a skew bound of 40 ps. The
fourteen SRAM clock pins were taken off ``clk`` before the tree and each was hung afterwards on
a buffer of its own beside the nearest ungated leaf buffer, fed from that leaf's input net.
Timing repair after the tree ran setup at SS and hold at FF in one session with both corners.

Hold margin
-----------

cts-1a aimed hold repair at 15 ps of slack and inserted 10,706 hold buffers, 5.5% more cell area,
for 8,395 endpoints below the margin. Most of them were scan data pins (``SI``) fed straight from
the previous flop's ``QN``, and most of those already met hold by 0 to 15 ps. cts-1b aimed at
5 ps and freed the cells with a dedicated hold delay (``HB1xp67`` to ``HB4xp67``), which the
placement's list bars, for hold repair alone. It took 4,706 buffers, 3,407 of them ``HB1xp67``. After routing, hold at FF stood at +5.5 ps in route-2 and at
-3.3 ps in route-3, which the ECO repaired (``eco-1.rst``).

Insertion delay
---------------

With LVT buffers the tree was eight levels deep, each buffer stage taking 35 to 47 ps at SS.
At global route the latest sink reached 342.3 ps against the limit of 350 ps, before
extraction, and the SRAM clocks arrived last::

    clock ss clk sinks 11796 insertion_ps 342.3 skew_ps 33.5 earliest dma_input.stage_data[183]$_DFF_P_/CLK 308.8 latest staging.bank[0].macro[0].ram.macro/clk 342.3

SLVT clock buffers count towards the SLVT share of at most 32%, which stood at 6.8% of the cells
at global route. ``BUFx12_ASAP7_75t_SL`` took the tree to 293.2 ps at global route (cts-2), for
418 SLVT buffers, under 1% of the cells.

================  ==========  ==========  ==========
Figure (SS)       cts-1a      cts-1b      cts-2
================  ==========  ==========  ==========
Clock buffer      LVT         LVT         SLVT
Hold margin (ps)  15          5           5
Hold buffers      10,706      4,706       4,117
Insertion, CTS    not taken   322.6       279.0
Insertion, route  not run     342.3       293.2
Skew, route       not run     33.5        59.8
Setup WNS, route  not run     +11.1       +26.0
================  ==========  ==========  ==========

Insertion and skew are taken over every register and SRAM clock pin of ``clk``, each pin at the
midpoint of its early and late arrival. cts-1a was stopped after the tree, since the buffer count
alone ruled it out. The skew of cts-2 rose because the SRAMs were then fed one stage earlier,
which ``cts-2.rst`` covers.
