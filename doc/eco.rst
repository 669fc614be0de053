===========================
Release 1.2 ECO: counter clear
===========================

Release 1.2 changes one behaviour of the event counters. An increment that
falls in the core cycle of a clearing write is now counted, so the counter
reads 1 afterwards (doc/interface.rst, Counters). The change is made as an ECO
on the routed layout of release 1.1: ``rtl/`` and every stage of the 1.1 flow
stay as they are, so that ``make`` still rebuilds the 1.1 database, and the
change is carried in ``eco/``.

Sources
=======

``eco/counter_clear.patch`` (for ``patch -p1``) holds the RTL change in
``rtl/aru_regfile.sv`` and the unit testbench change in
``tests/unit/tb_apb_crossing.sv``. ``make eco1-source`` applies it to a copy of
``rtl/``, ``tb/``, ``tests/unit/``, ``tests/bench/`` and ``design.json`` in
``build/eco1/src/`` and writes ``build/eco1/design.json``, which points
sign-off at the copy.

The RTL gives the clear its own branch below the reset:

.. code-block:: systemverilog

   if (reset) begin
     counter[i] <= '0;
   end else if (counter_clear[i]) begin
     counter[i] <= 32'(counter_increment[i]);
   end else if (counter_increment[i] && counter[i] != '1) begin
     counter[i] <= counter[i] + 32'd1;
   end

The counters' reference model is the expectation of the unit testbench, which
drives the increments and sees the core-side accesses at the register file's
ports. Its ``counter_clear`` test makes a clearing write meet an increment on
each of the eight counters, also from saturation, counts every collision and
fails on a counter that never had one, and checks the reads of 1. Its
``counter_clear_reset`` test releases the reset around a colliding write and
checks that a write in the last reset cycle leaves 0. The top-level testbench
clears the counters only while the unit is idle, and the Python model has no
counters, so neither changes. ``make eco1-mutants`` runs 13 mutants of the
changed lines against the patched unit testbench and fails if one survives.

Registers that the change reaches
=================================

The patched copy is synthesized with the frozen script (``make eco1-synth``).
``make eco1-logic`` then proves with the equivalence checker that the frozen
and the patched synthesis are equal at every register and output once the data
inputs of the listed registers are cut free in both, and that without the cut
they differ at exactly those registers:

* ``regfile.counter[0][0]`` to ``regfile.counter[7][0]``, bit 0 of each
  counter.

Every other bit keeps its next state, because a clear still loads 0 there.

Patch
=====

Bit 0 of counter *i* gets::

   next = old_next | (!(keep_i | increment_n_i) & !reset)

``old_next`` is the register's present data net, ``keep_i`` is
``!(reset | clear_i)``, which the frozen netlist builds for every bit of the
counter, ``increment_n_i`` is the QN output of the increment register, and
``reset`` is the synchronized core reset. All four are nets of the frozen
routed netlist, listed in ``eco/counter_clear.tsv``. ``make eco1-netlist``
applies the patch to that netlist and proves it equal to the patched synthesis
with ``scan_en`` held at 0, before any layout run.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Cells
     - Master
     - Function
   * - ``eco_clear_reset``
     - BUFx2
     - Copy of the reset for the patch, beside the reset net's nearest load
   * - ``eco_clear_miss_<i>``, 8
     - OR2x2
     - ``keep_i | increment_n_i``, beside the increment's own loads
   * - ``eco_clear_hit_<i>``, 8
     - NOR2x1
     - ``!(miss_i | reset)``, beside the register
   * - ``eco_clear_next_<i>``, 8
     - OR2x2
     - ``old_next | hit_i`` into the register's D pin

No gate becomes dead and none is removed or resized: ``old_next`` still
carries the register's 1.1 next state. The smallest logic would be two gates a
counter (a NOR2 of ``keep_i`` and ``increment_n_i`` and an AO21 with the
reset). It loads each increment register's QN, an SDFHx1 output that gains
about 5.6 ps per fF, and the reset tree with a 1 fF input each, and its first
layout lost 30 ps on every reset path (runs/eco-1.rst). The patch therefore
taps each reused net once, with a 0.5 fF input beside the net's own loads, and
builds the rest on new nets.

ECO targets
===========

From the patch:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Figure
     - Bound
     - From
   * - ``cells_added``
     - 25
     - 3 cells a counter and the reset copy
   * - ``cells_removed``
     - 0
     - no dead gate
   * - ``cells_resized``
     - 0
     - no frozen cell changes
   * - ``cells_moved``
     - 0
     - every frozen cell is locked while the new ones are placed
   * - ``nets_rerouted``
     - 50
     - the 25 new nets, the 17 tapped nets (8 ``keep``, 8 increments, the
       reset) and the 8 ``old_next`` nets whose register pin moves to the
       patch

``signoff/kelvin_aru_eco1.toml`` holds these as goals, with a ``[frozen]``
table that keeps ports, pins, pin order, outline, clock tree, placement and
logic, and the wiring of M8, V8 and M9, and names the eight registers that the
patch cells feed as the only exceptions, since sign-off reports a change of
logic at the register whose next state changes. A neighbour that the router
moved to make way would count against ``nets_rerouted``.

Layout
======

``eco/counter_clear.tcl`` (``make eco1-layout``) starts from the frozen final
database, ``build/layout/9_eco.odb``, as ``make`` rebuilds it. It removes the
fillers, adds the patch, places each new cell at its point with every frozen
cell locked and stops if a frozen cell moved, removes the wires of the nets
that lost a pin, routes incrementally (global, then detailed), fills the rows
and connects the supply again. A net that only gains an input keeps its wires
and gets a branch to the new pin, since routing it again would move its whole
tree. Every other routed net is given to the router as a net that comes first,
so that it is not moved to make way for the new wires. The result is ``build/eco1/layout/10_eco1.odb`` with its DEF, and
``final.def`` and ``final.gds`` beside them.

``make eco1-timing`` times the frozen and the ECO layout in four sessions
(functional and shift, setup at SS and hold at FF) on the sign-off extractor's
parasitics. Every register and macro endpoint is compared by slack and every
output port by data arrival, since the reference register of a port's budget
can change when the mean clock arrival moves by a fraction of a ps. An
endpoint that loses more than 1 ps must have its worst path through a patch
net. The patch's own endpoints must keep positive setup slack and the ECO's
9 ps of hold.
