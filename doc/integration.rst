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
block, with the range that the timing models give for the clock pin's
insertion delay.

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
routed tree at that corner, so these SDCs hold only for this layout. Both
modes take the arrivals of the functional mode, over the registers of the
same tree.

Read the SDC with the hand-off netlist and SPEF and the kit's Liberty of its
corner. In the functional mode it gives the port slacks of the block's own
constraints within 1 ps. The shift SDCs hold ``scan_en`` at 1 on the SE pins
of the scan flops and on the 16 ``scan_out`` gates, not at the port. Held at
the port, the value would also reach the SE pins of the kit's clock gates,
and OpenSTA then passes no rising clock edge through them, which leaves 12 of
the 16 ``scan_in`` and 11 of the 16 ``scan_out`` paths untimed. In this form
all 32 scan ports are timed, and no path is excluded. The clock gates' enable
checks are timed too, and are met by more than 100 ps. ``scan_en`` itself has
no shift budget, so its paths to the 22 clock gates are left unconstrained.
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

Every port cell stands within 4.5 um of its pin and every pin net carries at
most 0.48 fF (runs/ports-1.rst), so the models see the same load at a pin as
the flat block. Through the models every port group reads within 0.6 ps of the
flat block at SS, TT and FF in both modes. No group's hold reads more than
0.1 ps better through the model and no group's setup more than 0.6 ps better,
so no extra margin is needed at any interface beyond the tolerance of the
check (1 ps of hold optimism). The models time each
input of a gate alone, as OpenSTA does. The shift models carry the scan ports
of all 16 chains on their own clocks, and ``scan_en`` against ``clk`` at the
clock gates.

The models leave out the reset inputs, which are bounded by a maximum delay
that ignores the clock latency, which no arc can carry, so the block's
sign-off judges them.

Hold margin
-----------

The block keeps at least 8 ps of hold slack at FF on every internal path
(+9.0 ps in the release 1.3 run, +8.8 ps in 1.1 and 1.2), because flat timing at the chip
top reads a block's internal hold 4 to 6 ps worse than the block alone. The
top must not use this margin. Hold at the ports is the top's to close against
the budgets.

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
package bumps down to the cells. With each bump held ideal, the block of
release 1.3 alone drops 2.72% on VDD (17.1 mV of 18.9 mV) and 2.22% on VSS
(14.0 mV) at 1.25 times the peak power (release 1.2: 2.75% and 2.23%). This
leaves the package and the bump connections 0.28% on VDD (1.8 mV) and 0.78% on
VSS (4.9 mV). The 1.1 GHz grade leaves less (Speed grades). These figures rest
on the specification's per-macro SRAM power and are estimates.

Power
=====

The block draws 97.52 mW at SS in the sustained workload of release 1.3, with
every stream at full rate (1.2 drew 99.24 mW). Of that, 75.56 mW is in the
SRAMs, in two parts. The specification's per-macro figures give 36.00 mW
(4 mW for each 256x64 and 2 mW for each 128x64), which sign-off adds to what
the views give. The kit's SRAM views give 39.56 mW, of which 37.66 mW is
internal energy on their clock pins that does not depend on the access,
0.10 mW is switching on their output nets and 1.80 mW is leakage
(signoff-17's power/instances.tsv). The clock tree and its gates draw
4.38 mW, the registers 9.73 mW and the logic 7.85 mW. The power recovery of
release 1.3 is described in doc/power_recovery.rst.

The timing models carry the block's power for a top's power analysis. Each
functional model puts the workload's dynamic energy on ``clk``, half on each
edge, and every model gives the block's leakage as ``cell_leakage_power``.
With ``clk`` at 1.0 GHz a top reads back the figures below, within 1%
(``make eco2-checks``, handoff-model). The SRAM views have one corner, so
their 1.80 mW of leakage and their clock pin energy are the same at every
corner.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Corner
     - Workload power
     - Leakage
     - Dynamic energy on ``clk``
   * - SS
     - 97.52 mW
     - 2.43 mW
     - 95.1 pJ a cycle
   * - TT
     - 101.81 mW
     - 1.89 mW
     - 99.9 pJ a cycle
   * - FF
     - 109.78 mW
     - 1.86 mW
     - 107.9 pJ a cycle

The TT and FF figures take the SS run's workload activity with each corner's
cell views.

Estimates
=========

The kit's SRAM views are typical only and have no FF timing of their own.
Their power is a clock pin energy and a leakage, the same whether the macro is
accessed or not. For the fourteen macros at SS the views give 39.56 mW, of
which 37.66 mW is internal energy on the clock pins, 0.10 mW switching on the
output nets and 1.80 mW leakage, and sign-off adds the specification's
per-macro figures of 36.00 mW to them (signoff-17, see Power). These figures
rest on the views and are estimates:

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
``presetn`` alone leaves traffic untouched. What each reset does is given in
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

The block comes in two grades of one function, that of release 1.2: the
1.0 GHz block of release 1.3 and the 1.1 GHz grade of release 1.4, a layout
of its own at a ``clk`` period of 909 ps (doc/plan.rst, Speed grades). Both
have the same abstract and bump view, byte for byte (``make fast-abstract``),
so the top's floorplan, pin routes, bumps and grid take either without
change. The choice is one of clock, port timing, power and IR share.

Clock
-----

``clk`` runs at up to 1.1 GHz (909 ps) into the grade and 1.0 GHz into the
1.0 GHz block; ``pclk`` and scan shift stay at 100 MHz in both. The grade's
tree has its own insertion delay, so the link layer's clock must be balanced
to the grade's arrival, not the 1.0 GHz block's. Its table, from the grade's
hand-off timing (``make fast-clock-table``):

.. include:: clock_arrival_fast.rst

At SS the grade's mean arrival is 239.9 ps against 248.3 ps for the 1.0 GHz
block, at FF 159.1 ps against 162.5 ps. The grade's clock tree keeps the
insertion delay at 260.7 ps and the skew at 54.2 ps at SS over every register
and SRAM clock pin (``make fast-checks``, clock-skew), within the same 350 ps
and 80 ps.

Port timing
-----------

The port budgets are the same numbers in ps in both grades, counted from the
same mean clock arrival, so the link layer must meet them at the faster
clock: the delay outside the block stays 500 ps on ``up_*``, 550 ps on
``dn_*``, 400 ps on ``dma_*``, 450 ps on ``evt_*`` and 4 ns on ``apb_*``.
Inside the grade each port path has 91 ps less: 379 ps on ``up_*``, 329 ps
on ``dn_*``, 479 ps on ``dma_*`` and 429 ps on ``evt_*``. The grade's
hand-off SDCs (``build/fast/handoff``) state the clock at 909 ps and the
bounds of the resets and the APB crossings at one period, 909 ps. Hold inside
the grade is at least 9.1 ps at FF, as in the 1.0 GHz block, which leaves the
8 ps promised above for flat timing at the top (Hold margin).

Power and IR share
------------------

The grade draws more, since every dynamic part scales with the clock but the
specification's per-macro SRAM figures (36.00 mW), and it has more SLVT cells
(12.4% against 6.1%), whose leakage is higher. Figures of the grade's
sign-off run at the grade's workload, with ``clk`` at 909 ps, and of each
corner's power run for the models (``make fast-handoff``); all rest on the
SRAM views and are estimates:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.0 GHz (release 1.3)
     - 1.1 GHz grade
     - Difference
   * - Workload power at SS
     - 97.52 mW
     - 104.76 mW
     - +7.4%
   * - Workload power at TT
     - 101.81 mW
     - 108.41 mW
     - +6.5%
   * - Workload power at FF
     - 109.78 mW
     - 117.47 mW
     - +7.0%
   * - Leakage at SS, TT, FF
     - 2.43, 1.89, 1.86 mW
     - 3.07, 1.97, 1.90 mW
     -
   * - Dynamic energy on ``clk`` at SS
     - 95.1 pJ a cycle
     - 92.4 pJ a cycle
     -
   * - Static drop at workload power, VDD and VSS
     - 2.18%, 1.78%
     - 2.33%, 1.89%
     -
   * - Block drop at 1.25 times peak, VDD and VSS
     - 2.72%, 2.22%
     - 2.92%, 2.36%
     -

The 3% budget per rail at 1.25 times the peak power leaves the package and
the bump connections 0.08% (0.5 mV) on VDD and 0.64% (4.0 mV) on VSS with the
grade, against 0.28% and 0.78% with the 1.0 GHz block. A top that holds its
package drop on VDD above 0.5 mV at the grade's current must take the
1.0 GHz block, or run the grade below 1.1 GHz. The grade's models carry its
own leakage and the workload's energy per cycle at 909 ps, which a top reads
back within 1% at every corner (``make fast-checks``, handoff-model).

Compact derivative
==================

Release 1.5 adds a derivative for the next accelerator's smaller unit slots:
the function of release 1.2 at 1.0 GHz on a smaller outline,
``kelvin_aru_compact`` (doc/plan.rst, Compact derivative). Its ports, clocks,
modes, port budgets, edge assignment, pin order, clock entry and power rules
are the block's, so a top that integrates the 1.0 GHz block takes it with
the same constraints, netlist interface and grid rules; the outline, the pin
positions, the LEF abstract and the bump view are new, so the top's
floorplan, pin routes and bump map take the derivative's views
(``build/compact/handoff``). Figures below are from the derivative's whole
sign-off run signoff-26 and its own checks (``make compact-checks``) on
compact-3 (runs/compact-3.rst); power and drop rest on the SRAM views and are estimates.

Outline and pins
----------------

The die is 204.12 x 136.08 um (27,777 um2, against 32,123 um2 for the
block), the core 199.80 x 131.76 um, 2.16 um inside it. Pins stay on the
block's edges and layers and in the block's order: ``up_*`` on the west edge
and ``dn_*`` on the east edge (M4), spread over y = 15.34 to 120.74 um, one
every 0.395 um; ``dma_*`` on the south edge (M5) under the staging macros;
``apb_*``, ``pclk``, ``presetn``, ``evt_*``, ``scan_*`` and ``test_mode`` on
the north edge (M5) between the hold and signature macros; ``clk`` and
``rst_n`` on the south edge at x = 3 and 5 um. Sign-off's frozen check holds
the ports and the pin order of the 1.2 layout (signoff-26, frozen: 0 changes), and the
project's ``outline-pins`` check the 3:2 outline and every pin's edge and
layer. Every port cell stands within 4.00 um of its pin.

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
     - 1.0 GHz block (release 1.3)
     - Compact derivative
     - Difference
   * - Workload power at SS
     - 97.52 mW
     - 99.57 mW
     - +2.1%
   * - Workload power at TT
     - 101.81 mW
     - 102.94 mW
     - +1.1%
   * - Workload power at FF
     - 109.78 mW
     - 111.42 mW
     - +1.5%
   * - Leakage at SS, TT, FF
     - 2.43, 1.89, 1.86 mW
     - 3.05, 1.97, 1.90 mW
     -
   * - Dynamic energy on ``clk`` at SS
     - 95.1 pJ a cycle
     - 96.5 pJ a cycle
     -
   * - Static drop at workload power, VDD and VSS
     - 2.18%, 1.78%
     - 1.79%, 1.74%
     -
   * - Block drop at 1.25 times peak, VDD and VSS
     - 2.72%, 2.22%
     - 2.23%, 2.18%
     -

The derivative draws 2.1% more than the 1.0 GHz block at SS, since it has no
power recovery ECO (its cells are LVT and SLVT, as in release 1.2, which drew
99.24 mW) and carries the spare cells. Its drop is lower: the same current
reaches the same six bumps a net over a smaller die. The 3% budget per rail
at 1.25 times the peak power leaves the package and the bump connections
0.77% (4.9 mV) on VDD and 0.82% (5.2 mV) on VSS, against 0.28% and 0.78% with
the 1.0 GHz block. The models carry the derivative's own leakage and workload
energy per cycle at 1.0 GHz, which a top reads back within 1% at every corner
(``make compact-checks``, handoff-model).

Clock and port timing
---------------------

``clk`` runs at 1.0 GHz, ``pclk`` and scan shift at 100 MHz, with the
block's port budgets and hand-off SDCs (``build/compact/handoff``). The
derivative's tree has its own insertion delay, so the link layer's clock must
be balanced to the derivative's arrival, not the 1.0 GHz block's. Its table,
from the derivative's hand-off timing (``make compact-clock-table``):

.. include:: clock_arrival_compact.rst

Over every register and SRAM clock pin the tree has 267.2 ps of insertion and
51.3 ps of skew at SS (``make compact-checks``, clock-skew). Hold inside the derivative is at least
10.0 ps at FF, which leaves the 8 ps promised above for flat timing at the
top.


Spare cells and metal fixes
---------------------------

The derivative carries 624 spare cells in 52 groups of twelve, about 1%
of its cells: per group one ``TIELOx1``, two ``INVx2``, two ``NAND2x1``, two
``NOR2x1``, two ``AO22x1``, one ``BUFx2`` and two ``SDFHx1``, all LVT, spread
on an 8 um lattice outside the macros, channels and the lane array. The
table ``kelvin_aru_spares.tsv`` of the views lists each instance, its cell,
its place and, for a flop, its chain and place on the chain
(``make compact-handoff``). A metal-only fix uses them so:

- A spare gate's inputs and a spare flop's data input hang on the group's
  tie cell net ``spare_NN_tie_lo``, and the gate outputs drive nothing. The
  fix cuts the tie wire at the pins it uses and routes the new connections;
  the tie cell keeps every unused input low.
- ``AO22x1`` with one select inverted by a spare ``INVx2`` is a two-input
  multiplexer (the kit has no multiplexer cell).
- A spare flop is already a scan flop on a core chain and on a leaf of
  ``clk``'s tree, so a fix that uses it changes only its data input and
  output wiring; the clock tree, the scan chains and the scan-enable tree
  stay as they are, and so do the chain lengths in the hand-off.
- A fix is an ECO on the routed database as in release 1.2 (doc/eco.rst):
  the base layers stay, only the touched nets are rerouted, and sign-off's
  frozen check with ``base_layers`` kept shows that the change is
  metal-only.

Metal revision of the derivative
================================

Release 1.6 is a metal revision of the compact derivative, for the same
accelerator, signed off as ``kelvin_aru_compact_eco`` (doc/plan.rst, Metal
revision of the derivative). It adds ``STATUS.HALT_FAILED`` (bit 5) and
``STATUS.HALT_PARITY`` (bit 6), which tell software whether a checksum verdict
or the output buffer's parity halted the unit, so that it can choose between
a replay from the source and a memory test (doc/interface.rst, Halt cause).
On the 1.0 GHz block, the 1.1 GHz grade and the derivative of release 1.5
both bits are reserved and read 0, so a driver that reads them sees 0 on
every product but this revision. The event output and every other register
are unchanged.

The revision is built from release 1.5's routed derivative with 16 of its
spare cells and changes no cell, master or place, fill included. Its ports,
pins, outline, clock tree, scan chains and bumps are release 1.5's, so its
LEF abstract and bump view equal release 1.5's derivative byte for byte
(``make compact-eco-abstract``) and a top that integrates release 1.5's
derivative takes the revision with the same floorplan, pin routes and bump
map; only its GDS, netlist, SPEF, timing models and constraints are new
(``build/compact_eco/handoff``). The masks to be cut are the routing metals
M1 to M7 and the vias V1 to V6, 13 in all, as listed in
``kelvin_aru_masks.tsv`` of the views; V7, M8, V8 and M9 and every base layer
stay. The spare table of the views names the 16 used cells in its use
column; the other 608 spares stay tied and remain for later fixes, the 49
groups that the revision does not touch whole.

The revision's timing, power and drop equal release 1.5's derivative within
a fraction of a picosecond, microwatt and millivolt, so the port timing, the
clock arrival table (doc/clock_arrival_compact.rst) and the power figures of
the derivative above hold for it.

Verdict latency fix
===================

Release 1.7 is the 1.0 GHz block with the verdict latency fix, signed off as
``kelvin_aru_eco3`` (doc/plan.rst, Verdict latency fix on the 1.0 GHz block).
Only this product holds the 24-cycle verdict bound whatever ``dn_ready``
does. The 1.1 GHz grade of release 1.4 and the compact derivative of releases
1.5 and 1.6 keep the function of release 1.2 and miss the bound under some
back-pressure patterns (doc/interface.rst, Latency and throughput).

A sender sees one change at the ports. The unit lowers ``up_ready`` before a
chunk's last upstream beat, and ``dma_ready`` before a step-0 chunk's last
local beat, until the output buffer has an entry for that beat and every beat
ahead of it, and it holds ``dma_ready`` low before a step-0 chunk's last local
beat while an earlier upstream chunk still has beats to come. With
``dn_ready`` high at full rate neither ready falls for this, so the throughput
and the port latency are those of release 1.3. Under back pressure the ready
of the last beat can fall a few cycles earlier than before, and the beat
then waits at the sender instead of inside the unit. A replay now waits for a
chunk whose last beat has been accepted, which goes downstream first, so a
receiver can see that chunk ahead of the replay of an earlier chunk, as it
already could for a chunk that had entered the lanes. Every other behaviour at
the ports, the event output and the register map is unchanged.

The level is release 1.3's routed layout with the patch cells added in free
sites. Its ports, pins, outline, clock tree, supply metals above M7 and bumps
are release 1.3's, so a top that integrates release 1.3 takes release 1.7 with
the same floorplan, pin routes and bump map. Its LEF abstract and bump view equal
release 1.3's byte for byte (``make eco3-abstract``). The GDS, netlist,
SPEF, timing models and constraints are new (``build/eco3/handoff``).

Hand-off views
==============

The views, their corners and how to build them are listed in the release note
(doc/release.rst), and their formats in doc/handoff.rst.
