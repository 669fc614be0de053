============================
Kelvin-ARU integration notes
============================

The accelerator has eight Kelvin-ARU units, one at each scale-up link port.
They form a ring reduce-scatter. The downstream port of each unit feeds the
upstream port of the next through a link that is outside the block. This
document gives what that link, the clock and supply, and the top level must
provide. The ports and registers are given in doc/interface.rst, and the
floorplan, bump table and reset derivations in the block specification
(doc/plan.rst).

The block comes as three products of one function: the 1.0 GHz block, the
1.1 GHz grade on the same outline, and the compact derivative on a smaller
outline, which adds the halt cause to ``STATUS``. The rules below hold for
all three. Where a product differs, its own section says so (Speed grades,
Compact derivative).

Link between two units
======================

A unit sends its step-0 chunk and every replay with ``up_ready`` low. It
learns that a chunk was bad only after the chunk's beats have left its port.
The link therefore holds, orders and filters the chunks. Without it, a ring
deadlocks when every unit enters step 0 together, and one fault spreads down
the ring.

The link watches the sending unit's event port (``evt_valid``,
``evt_code``, ``evt_chunk``) and must:

* Hold each chunk until the sender's verdict event for that pass has arrived
  and ``PARITY_WINDOW`` (8) ``clk`` cycles have passed after the chunk's last
  beat left the sender, with no parity event for the chunk.
* Drop a chunk whose verdict is RETRY or PARITY_RETRY and take its replay
  instead. The replay carries the same chunk id and follows later.
* Discard a chunk whose verdict is FAILED or PARITY_FAILED, and every later
  chunk from that sender until the ring has been restarted (see Ring
  restart). No replay of a failed chunk will come.
* Pass a chunk whose verdict is CLEAN, REPLAY_CLEAN or UNCHECKED on to the
  next unit once the window above has passed.
* Deliver chunks to the next unit in ring order, whatever order the sender
  used. A replay arrives after newer chunks, and the port order can be N,
  N+1, then N again.
* Buffer at least two chunks (8 KB, two chunks of 128 beats of 32 bytes).
* Take the fully reduced chunk of step ``RING_SIZE`` - 1 out of the reduce
  ring rather than pass it to the next unit, which would otherwise see an
  order error in every round.

Two chunks are enough because the unit opens no newer chunk after a retry
until the retried chunk has given back its slot. While chunk N is replayed, the
link holds chunk N+1 and receives the replay of N, and a second replay of N
replaces the first. A parity event always comes within 8 cycles of the bad
beat's transfer. A link that keeps the window never passes a bad sum on.
Every beat on the downstream port carries its expected chunk id in
``dn_chunk`` and marks the end of its chunk with ``dn_last``, which is all
the link needs to frame and order the chunks.

Ring restart
------------

A FAILED or PARITY_FAILED event sets ``STATUS.HALTED`` in its unit, which
then opens no new chunk. Software restarts the ring as follows:

1. Clear ``CTRL.ENABLE`` in every unit and stop every DMA.
2. Wait until every unit reads ``STATUS.IDLE`` = 1. A halted unit becomes
   idle once the chunks it had open have ended. A unit whose open chunk waits
   for upstream beats that the link discarded cannot become idle. Reset such
   a unit with ``rst_n`` and write its registers again.
3. Flush every link, so that no chunk of the broken round remains.
4. Write the same ``START_ROUND`` into every unit, and restart each DMA at the
   first chunk of that round.
5. Write ``CTRL`` = 0x3 in every unit, which restarts the ring order at step 0
   of ``START_ROUND``, clears ``STATUS.HALTED`` and sets ``ENABLE``.

Clock and port timing
=====================

``clk`` enters at the southwest corner of the block, where the chip's clock
spine taps in beside the link PHY. ``pclk`` enters on the north edge and is
asynchronous to ``clk``. The block's clock tree keeps the insertion delay of
``clk`` at or below 350 ps and the skew at or below 80 ps over every register
and SRAM clock pin at the slow corner.

Each port budget is the delay outside the block, counted from the mean clock
arrival at the block's port registers. The link layer's clock must be
balanced to that arrival at every corner. The table gives it for the routed
1.0 GHz block (layout block-3), with the range that the timing models give
for the clock pin's insertion delay. The grade and the derivative have tables
of their own.

.. include:: clock_arrival.rst

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Ports
     - In
     - Out
     - Inside the block at 1.0 GHz
   * - ``up_*``
     - 500 ps
     - 500 ps
     - 470 ps from pin to register, 470 ps from register to pin
   * - ``dn_*``
     - 550 ps
     - 550 ps
     - 420 ps each way
   * - ``dma_*``
     - 400 ps
     - 400 ps
     - 570 ps each way
   * - ``evt_*``
     -
     - 450 ps
     - 520 ps from register to pin
   * - ``apb_*`` (on ``pclk``)
     - 4 ns
     - 4 ns
     - 5.97 ns each way

The inside figures subtract the budget and the 30 ps setup uncertainty from
the period. In scan shift every port has a budget of 4 ns. Every input is
driven by a ``BUFx2_ASAP7_75t_L`` and every output is loaded with 10 fF.
``rst_n``, ``presetn``, ``scan_en`` and ``test_mode`` have no timing relation
to the clocks in functional mode, and the resets are synchronized inside.

Hand-off constraints
--------------------

The hand-off gives one SDC for each mode and corner
(``kelvin_aru_func_ss.sdc`` and so on). Each states the budgets as plain
delays on ``clk`` and ``pclk``, so that any SDC reader takes them. An input
delay is the budget plus the clock's arrival at the reference register, a
port register whose arrival lies at the mean: its late arrival for ``-max``
and its early arrival for ``-min``. An output delay is the budget minus the
same arrival. The clocks are propagated, and the arrivals are those of the
routed tree at that corner, so each product's SDCs hold only for its own
layout. Both
modes take the arrivals of the functional mode, over the registers of the
same tree.

Read the SDC with the hand-off netlist and SPEF and the kit's Liberty of its
corner. In the functional mode it gives the port slacks of the block's own
constraints within 1 ps. The shift SDCs hold ``scan_en`` at 1 on the SE pins
of the scan flops and on the 16 ``scan_out`` gates, not at the port. Held at
the port, the value would also reach the SE pins of the kit's clock gates,
and OpenSTA then passes no rising clock edge through them, which leaves the
scan paths through gated registers untimed. In this form all 32 scan
ports are timed, and no path is excluded. The clock gates' enable checks are
timed too. ``scan_en`` itself has no shift budget, so its paths to the 22
clock gates are left unconstrained.
The cell filters of the shift SDC name the block's scan flops and gates from
its own top: scope them to the instance when you read the SDC at a level
above.

Timing through the models
-------------------------

Each corner has two Liberty models, one for the functional mode
(``kelvin_aru_<corner>.lib``, library ``kelvin_aru_<corner>``) and one for
scan shift (``kelvin_aru_shift_<corner>.lib``, library
``kelvin_aru_shift_<corner>``). Time each with the SDC of its mode and corner
and keep the clocks propagated. The model's setup and hold arcs already carry
the block's on-chip variation of 5%, but its clock-to-output arcs do not.
Derate the instance's cell delays by 0.95 early and 1.05 late, and give it no
check derate. No arc carries the clock uncertainty, which comes from the SDC.
Like the block's own sign-off, the model counts the clock tree inside its
arcs. The minimum and maximum clock tree path arcs give the insertion delay
for balancing only, and the timer adds them to no path.

Every signal port that drives or reads a cell has exactly one, within 10 um
of its pin (13 ports have none). The table compares each product's models
with its flat block at SS, TT and FF in both modes (``make block-checks``,
``fast-checks`` and ``compact-checks``, port-cells and handoff-model). A
difference is the model's slack minus the flat block's, so a positive one
reads better through the model.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.0 GHz block
     - 1.1 GHz grade
     - Compact derivative
   * - Farthest port cell from its pin
     - 8.31 um (``clk``)
     - 5.61 um (``pclk``)
     - 2.97 um (``evt_valid``)
   * - Largest setup difference of a port group
     - +3.9 ps (events, func SS)
     - +0.8 ps (scan, shift SS)
     - +0.9 ps (scan, shift SS)
   * - Largest hold difference of a port group
     - +0.1 ps
     - +0.1 ps
     - +0.1 ps
   * - Largest setup difference of a single port
     - +4.6 ps (``up_ready``, func SS)
     - +0.9 ps (``scan_out[15]``, shift SS)
     - +1.2 ps (``scan_out[15]``, shift SS)
   * - Largest hold difference of a single port
     - +0.9 ps (``dn_valid``, func SS)
     - +0.7 ps (``up_ready``, shift SS)
     - +1.2 ps (``dn_valid``, shift SS)

The check judges each group by its worst port. It fails a group whose hold
reads more than 1 ps better through the model or whose slacks differ by more
than 5 ps, and every group of every product passes. Single ports can stray
further than their group, as the table shows. Where a port path closes
within these differences through a model, time it with the hand-off netlist
and SPEF instead. The models time each input of a gate alone, as OpenSTA
does. The shift models carry the scan ports of all 16 chains on their own
clocks, and ``scan_en`` against ``clk`` at the clock gates.

The models leave out the reset inputs, which are bounded by a maximum delay
that ignores the clock latency, which no arc can carry, so the block's
sign-off judges them.

Hold margin
-----------

Every product keeps at least 9 ps of hold slack at FF on every internal
path, because flat timing at the chip top reads a block's internal hold 4 to
6 ps worse than the block alone. Sign-off reads +9.7 ps on the 1.0 GHz block
(signoff-63), +9.9 ps on the grade (signoff-61) and +10.1 ps on the
derivative (signoff-62). The top must not use this margin. Hold at the ports
is the top's to close against the budgets.

Pins
====

Every signal pin is on M4 (west and east edges) or M5 (south and north
edges), on the routing track of its layer. The table below gives each group's
edge and span, and the LEF gives each pin's exact position.

.. include:: pin_table.rst

Supply and bumps
================

The block has one supply, VDD and VSS, which enters only through bumps on a
50 um pitch. The first bump is VDD, centred at (25 um, 25 um) from the
southwest corner of the die, and the nets alternate in both directions. The
bump view gives the twelve bumps, and the LEF's supply pins are the M9 straps
under each 16 um pad.

The IR budget is 3% per rail at 1.25 times the peak-workload power, from the
package bumps down to the cells. With each bump held ideal, the 1.0 GHz block
alone drops 2.70% on VDD (17.0 mV of 18.9 mV) and 2.22% on VSS (14.0 mV) at
1.25 times the peak power, from signoff-63's static drop of 2.16% and 1.77%
at the workload's power. This leaves the package and the bump connections
0.30% on VDD (1.9 mV) and 0.78% on VSS (4.9 mV). The grade leaves less and
the derivative more (Speed grades, Compact derivative). These figures rest on
the specification's per-macro SRAM power and are estimates.

Power
=====

The 1.0 GHz block draws 97.09 mW at SS in the sustained workload, with every
stream at full rate (signoff-63). Of that, 75.56 mW is in the SRAMs, in two
parts. The specification's per-macro figures give 36.00 mW (4 mW for each
256x64 and 2 mW for each 128x64), which sign-off adds to what the views
give. The kit's SRAM views give 39.56 mW, of which 37.66 mW is internal
energy on their clock pins that does not depend on the access, 0.10 mW is
switching on their output nets and 1.80 mW is leakage (signoff-63's
power/instances.tsv). The clock tree and its gates draw 4.03 mW, the
registers 9.72 mW and the logic 7.78 mW. The block's layout carries the
power recovery by threshold swap of doc/power_recovery.rst, so 49,162 of its
66,528 standard cells are RVT (``make block-checks``, check-slvt).

The timing models carry the block's power for a top's power analysis. Each
functional model puts the workload's dynamic energy on ``clk``, half on each
edge, and every model gives the block's leakage as ``cell_leakage_power``.
With ``clk`` at 1.0 GHz a top reads back the figures below, within 1%
(``make block-checks``, handoff-model). The SRAM views have one corner, so
their 1.80 mW of leakage and their clock pin energy are the same at every
corner. All these figures are estimates (Estimates).

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Corner
     - Workload power
     - Leakage
     - Dynamic energy on ``clk``
   * - SS
     - 97.09 mW
     - 2.37 mW
     - 94.7 pJ a cycle
   * - TT
     - 101.45 mW
     - 1.88 mW
     - 99.6 pJ a cycle
   * - FF
     - 109.27 mW
     - 1.85 mW
     - 107.4 pJ a cycle

The TT and FF figures take the SS run's workload activity with each corner's
cell views.

Estimates
=========

The kit's SRAM views are typical only and have no FF timing of their own.
Their power is a clock pin energy and a leakage, the same whether the macro is
accessed or not. Sign-off adds the specification's per-macro figures of
36.00 mW to what the views give for the fourteen macros (see Power). These
figures rest on the views and are estimates on every product:

* the SRAM arcs of every timing model (the FF model's are those of SS),
* slack on paths that start or end at an SRAM, at every corner,
* the workload power and the IR drop, with the per-macro SRAM power above,
* the IR map at 1.25 times peak power.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Reset
     - Minimum low time
     - Clocks that must run
   * - ``rst_n``
     - 8 ``clk`` cycles
     - ``clk``
   * - ``presetn``
     - 4 ``pclk`` cycles and 8 ``clk`` cycles
     - ``clk`` and ``pclk``

The two resets can be asserted and released in any order. A core reset lowers
``dn_valid`` at once, in the middle of a chunk if one is being sent, and loses
every open chunk. The link must discard the partial chunk and treat a core
reset of a unit as a ring failure that needs the restart above. A reset of
``presetn`` alone leaves traffic untouched. An APB access that completes
after ``presetn`` falls but before the synchronized APB reset rises ends with
its own read data and ``apb_pslverr``. What each reset does is given in
doc/interface.rst.

Scan ports
==========

In functional mode hold ``test_mode`` and ``scan_en`` low, and ``scan_out`` is
then 0. For scan shift both clocks run at 100 MHz with ``test_mode`` and
``scan_en`` high. The block has sixteen chains, from ``scan_in[i]`` to
``scan_out[i]``, each in one clock domain, with the ``pclk`` flops on
chain 15. The scan flops invert, and a chain inverts its data once for each
flop it passes. The chain lengths come from the stitched netlist.

Speed grades
============

The block comes in two grades of one function: the 1.0 GHz block and the
1.1 GHz grade, a layout of its own at a ``clk`` period of 909 ps (doc/plan.rst,
Speed grades). Both have the same abstract and bump view, byte for byte
(``make fast-abstract``), and both keep the ports, pins, pin order, outline
and M8 to M9 grid of the frozen layout of release 1.1 (sign-off's frozen
check, 0 changes in signoff-61 and signoff-63). The top's floorplan, pin
routes, bumps and grid therefore take either without change. The choice is
one of clock, port timing, power and IR share.

Clock
-----

``clk`` runs at up to 1.1 GHz (909 ps) into the grade and 1.0 GHz into the
1.0 GHz block. ``pclk`` and scan shift stay at 100 MHz in both. The grade's
tree has its own insertion delay, so the link layer's clock must be balanced
to the grade's arrival, not the 1.0 GHz block's. Its table, from the hand-off
timing of layout fast-4 (``make fast-clock-table``):

.. include:: clock_arrival_fast.rst

At SS the grade's mean arrival is 236.4 ps against 238.3 ps for the 1.0 GHz
block, at FF 156.2 ps against 157.0 ps. Over every register and SRAM clock
pin at SS the grade's tree has 258.3 ps of insertion and 50.5 ps of skew, and
the block's 257.8 ps and 45.5 ps (``make fast-checks`` and ``make
block-checks``, clock-skew), both within the 350 ps and 80 ps.

Port timing
-----------

The port budgets are the same numbers in ps in both grades, counted from the
same mean clock arrival, so the link layer must meet them at the faster
clock. The delay outside the block stays 500 ps on ``up_*``, 550 ps on
``dn_*``, 400 ps on ``dma_*``, 450 ps on ``evt_*`` and 4 ns on ``apb_*``.
Inside the grade each port path has 91 ps less: 379 ps on ``up_*``, 329 ps
on ``dn_*``, 479 ps on ``dma_*`` and 429 ps on ``evt_*``. The grade's
hand-off SDCs (``build/fast/handoff``) state the clock at 909 ps and the
bounds of the resets and the APB crossings at one period, 909 ps. Hold inside
the grade is +9.9 ps at FF (signoff-61), within the margin above (Hold
margin).

Power and IR share
------------------

The grade draws more, since every dynamic part scales with the clock but the
specification's per-macro SRAM figures (36.00 mW). Its leakage is higher too.
The block's power recovery leaves 4.7% of its cells SLVT and 73.9% RVT,
while the grade has 16.3% SLVT and no RVT cell (``make block-checks`` and
``make fast-checks``, check-slvt). The table gives the whole sign-off runs at
each product's workload, signoff-63 for the block and signoff-61 for the
grade with ``clk`` at 909 ps, and each corner's power run for the models
(handoff-model). All rest on the SRAM views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.0 GHz block
     - 1.1 GHz grade
     - Difference
   * - Workload power at SS
     - 97.09 mW
     - 104.86 mW
     - +8.0%
   * - Workload power at TT
     - 101.45 mW
     - 108.26 mW
     - +6.7%
   * - Workload power at FF
     - 109.27 mW
     - 117.27 mW
     - +7.3%
   * - Leakage at SS, TT, FF
     - 2.37, 1.88, 1.85 mW
     - 3.24, 2.00, 1.92 mW
     -
   * - Dynamic energy on ``clk`` at SS
     - 94.7 pJ a cycle
     - 92.4 pJ a cycle
     -
   * - Static drop at workload power, VDD and VSS
     - 2.16%, 1.77%
     - 2.32%, 1.89%
     -
   * - Block drop at 1.25 times peak, VDD and VSS
     - 2.70%, 2.22%
     - 2.90%, 2.36%
     -

The 3% budget per rail at 1.25 times the peak power leaves the package and
the bump connections 0.10% (0.6 mV) on VDD and 0.64% (4.0 mV) on VSS with the
grade, against 0.30% (1.9 mV) and 0.78% (4.9 mV) with the 1.0 GHz block. A
top whose package drop on VDD exceeds 0.6 mV at the grade's current must take
the 1.0 GHz block, or run the grade below 1.1 GHz. The grade's models carry
its own leakage and the workload's energy per cycle at 909 ps, which a top
reads back within 1% at every corner (``make fast-checks``, handoff-model).

Compact derivative
==================

The derivative is meant for the next accelerator's smaller unit slots. It
has the function of the 1.0 GHz block with the halt cause added, at 1.0 GHz
on a smaller outline, and is signed off as ``kelvin_aru_compact``
(doc/plan.rst, Compact derivative). Its ports, clocks, modes, port budgets,
edge assignment, pin order, clock entry and power rules are the block's, so a
top that integrates the 1.0 GHz block takes it with the same constraints,
netlist interface and grid rules. The outline, the pin positions, the LEF
abstract and the bump view are its own, so the top's floorplan, pin routes
and bump map take the derivative's views (``build/compact/handoff``). The
figures below are from the derivative's whole sign-off run signoff-62 on
layout compact-5 and from its own checks (``make compact-checks``). Power and
drop rest on the SRAM views and are estimates.

Outline and pins
----------------

The die is 204.12 x 136.08 um (27,777 um2, against 32,123 um2 for the
block), the core 199.80 x 131.76 um, 2.16 um inside it. Pins stay on the
block's edges and layers and in the block's order:

* ``up_*`` on the west edge and ``dn_*`` on the east edge (M4), spread over
  y = 15.52 to 120.54 um, one every 0.395 um on average,
* ``dma_*`` on the south edge (M5) under the staging macros,
* ``apb_*``, ``pclk``, ``presetn``, ``evt_*``, ``scan_*`` and ``test_mode`` on
  the north edge (M5) between the hold and signature macros,
* ``clk`` and ``rst_n`` on the south edge at x = 3 and 5 um.

Sign-off's frozen check holds the ports and the pin order of the frozen
layout of release 1.1 (signoff-62, 0 changes), and the project's
``outline-pins`` check holds the 3:2 outline and every pin's edge and layer.

Bumps, power and IR share
-------------------------

The derivative holds the same twelve bumps as the block (the block's lattice,
first VDD bump at 25, 25 um, six a net), listed in
``flow/grades/compact_bumps.csv`` and in its bump view. M8 and M9 form the
same full mesh fed at the bumps, with the same strap widths and pitches, over
the smaller die.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.0 GHz block
     - Compact derivative
     - Difference
   * - Workload power at SS
     - 97.09 mW
     - 99.49 mW
     - +2.5%
   * - Workload power at TT
     - 101.45 mW
     - 103.12 mW
     - +1.6%
   * - Workload power at FF
     - 109.27 mW
     - 111.67 mW
     - +2.2%
   * - Leakage at SS, TT, FF
     - 2.37, 1.88, 1.85 mW
     - 2.91, 1.94, 1.88 mW
     -
   * - Dynamic energy on ``clk`` at SS
     - 94.7 pJ a cycle
     - 96.6 pJ a cycle
     -
   * - Static drop at workload power, VDD and VSS
     - 2.16%, 1.77%
     - 1.78%, 1.74%
     -
   * - Block drop at 1.25 times peak, VDD and VSS
     - 2.70%, 2.22%
     - 2.23%, 2.18%
     -

The derivative draws 2.5% more than the 1.0 GHz block at SS, since it has no
power recovery (its cells are LVT and SLVT only, 6.96% of them SLVT) and
carries the spare cells. Its drop is lower, because about the same current
reaches the same six bumps a net over a smaller die. The 3% budget per rail
at 1.25 times the peak power leaves the package and the bump connections
0.77% (4.9 mV) on VDD and 0.82% (5.2 mV) on VSS, against 0.30% and 0.78% with
the 1.0 GHz block. The models carry the derivative's own leakage and workload
energy per cycle at 1.0 GHz, which a top reads back within 1% at every corner
(``make compact-checks``, handoff-model).

Clock and port timing
---------------------

``clk`` runs at 1.0 GHz, ``pclk`` and scan shift at 100 MHz, with the
block's port budgets and hand-off SDCs (``build/compact/handoff``). The
derivative's tree has its own insertion delay, so the link layer's clock must
be balanced to the derivative's arrival, not the 1.0 GHz block's. Its table,
from the hand-off timing of layout compact-5 (``make compact-clock-table``):

.. include:: clock_arrival_compact.rst

Over every register and SRAM clock pin the tree has 272.7 ps of insertion and
50.3 ps of skew at SS (``make compact-checks``, clock-skew). Hold inside the
derivative is +10.1 ps at FF (signoff-62), within the margin above (Hold
margin).

Spare cells and metal fixes
---------------------------

The derivative carries 624 spare cells in 52 groups of twelve, 0.93% of its
67,456 standard cells. Each group holds one ``TIELOx1``, two ``INVx2``, two
``NAND2x1``, two ``NOR2x1``, two ``AO22x1``, one ``BUFx2`` and two
``SDFHx1``, all LVT, and the groups stand on an 8 um lattice outside the
macros, the channels and the lane array. No spare is used, and every one is
tied (``make compact-checks``, spare-table). The table
``kelvin_aru_spares.tsv`` of the views lists each instance, its cell, its
place and, for a flop, its chain and place on the chain. A metal-only fix
uses them as follows:

- A spare gate's inputs and a spare flop's data input hang on the group's
  tie cell net ``spare_NN_tie_lo``, and the gate outputs drive nothing. The
  fix cuts the tie wire at the pins it uses and routes the new connections.
  The tie cell keeps every unused input low.
- ``AO22x1`` with one select inverted by a spare ``INVx2`` is a two-input
  multiplexer (the kit has no multiplexer cell).
- A spare flop is already a scan flop on a core chain and on a leaf of
  ``clk``'s tree, so a fix that uses it changes only its data input and
  output wiring. The clock tree, the scan chains and the scan-enable tree
  stay as they are, and so do the chain lengths in the hand-off.
- A fix is an ECO on the routed database (doc/eco.rst). The base layers
  stay, only the touched nets are rerouted, and sign-off's frozen check with
  ``base_layers`` kept shows that the change is metal-only.

Halt cause of the derivative
============================

The derivative has ``STATUS.HALT_FAILED`` (bit 5) and ``STATUS.HALT_PARITY``
(bit 6), which tell software whether a checksum verdict or the output
buffer's parity halted the unit, so that it can choose between a replay from
the source and a memory test (doc/interface.rst, Halt cause). On the 1.0 GHz
block and the 1.1 GHz grade both bits are reserved and read 0, so a driver
that reads them works on every product. The event output and every other
register are the same on all three.

The halt cause is part of the derivative's RTL. It is synthesized and laid
out with the rest of the logic, in the base layers, and takes none of the
spare cells, which all remain for later metal-only fixes (Spare cells and
metal fixes). Two halt cause tests are among the derivative's twelve bench
runs in sign-off, and both pass (signoff-62).

Verdict latency fix
===================

Every product has the verdict latency fix and holds the 24-cycle verdict
bound whatever ``dn_ready`` does (doc/interface.rst, Latency and
throughput). Sign-off reads a largest verdict latency of 17 cycles over all
bench runs on each product, against its goal of 24 (signoff-61, signoff-62
and signoff-63).

The fix shows at the ports in one way. The unit lowers ``up_ready`` before a
chunk's last upstream beat, and ``dma_ready`` before a step-0 chunk's last
local beat, until the output buffer has an entry for that beat and every
beat ahead of it. It also holds ``dma_ready`` low before a step-0 chunk's
last local beat while an earlier upstream chunk still has beats to come
(doc/interface.rst, Acceptance of a chunk's last beat). With ``dn_ready``
high at full rate neither ready falls for this, so the throughput and the
port latency are those given in doc/interface.rst. Under back pressure the
ready of a last beat can fall while the beats before it are still taken, and
the beat then waits at the sender instead of inside the unit. A replay waits
for every chunk whose last beat has been accepted, and such a chunk goes
downstream first. A receiver can therefore see it ahead of the replay of an
earlier chunk, as it can for a chunk that had entered the lanes, and the
link's ordering rule covers both cases (Link between two units). Every other
behaviour at the ports, the event output and the register map is unchanged.

Hand-off views
==============

Each product has views of its own, in ``build/block/handoff``,
``build/fast/handoff`` and ``build/compact/handoff``. The views, their
corners and how to build them are listed in the release note
(doc/release.rst), and their formats, folders and make targets in
doc/handoff.rst.
