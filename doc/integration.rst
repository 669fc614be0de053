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
and SRAM clock pin at the slow corner. The measured insertion delay is
reported in the hand-off, and the link layer's clock must be balanced to it.

Each port budget is the delay outside the block, counted from the mean clock
arrival at the block's port registers. The constraints express every budget
with the sign-off helper ``at_mean_arrival``, so the budgets follow the built
tree and need no separate virtual clock.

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

Supply and bumps
================

The block has one supply, VDD and VSS, which enters only through bumps on a
50 um pitch. The first bump is VDD, centred at (25 um, 25 um) from the
southwest corner of the die, and the nets alternate in both directions. The
bump table for the current outline is in the block specification, and the
bump view is written from that table. The static IR drop stays within 3% per
rail at 1.25 times the peak-workload power. In a hierarchy the drops of the
levels add, and the chip grid must leave this block its own share. The block
delivers a static IR map at 1.25 times peak power with its hand-off.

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

Hand-off views
==============

The Makefile builds these views from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - GDS
     - Layout of the block
   * - LEF
     - Abstract with the outline, pins, obstructions and the M8 and M9 power
       mesh
   * - Liberty
     - Timing model of the ports at the corners of sign-off. Its SRAM timing
       rests on the kit's abstracts and is an estimate.
   * - Bump view
     - Bump positions and nets, from the bump table
   * - IR map
     - Static IR drop at 1.25 times peak power
   * - Netlist
     - Gate-level Verilog with scan chains
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - Constraints for ``func`` and ``shift``, with the port budgets above
   * - Clock report
     - Measured insertion delay and skew of ``clk``, to which the link layer
       is balanced
