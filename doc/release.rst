=============================
Kelvin-ARU 1.0 release note
=============================

Release 1.0 hands Kelvin-ARU to chip integration as a hard block,
``kelvin_aru``, 219.51 by 146.34 um, with 14 SRAM macros inside. It is
signed off in the functional mode at 1.0 GHz and in scan shift at 100 MHz, at
the SS, TT and FF corners of the ASAP7 kit. The integration notes
(doc/integration.rst) give the clock, port, reset, supply and margin rules that
go with the views.

Views
=====

Release 1.0 was built and judged at commit ``be744f0``; the commits after
it up to ``b106a00`` change records and notes, and let ``make signoff``
build the views where an own check fails; none changes the layout. To rebuild release 1.0,
check out ``be744f0`` and run ``make signoff`` with ``build/`` empty. Later
releases change the layout flow, so only that commit gives the 1.0 views.

``make signoff`` builds every view from a clean checkout into
``build/handoff/``, after the whole sign-off run, and ``make handoff`` builds
them again from an existing layout and sign-off run. No view is committed.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - File
     - Corners
     - Contents
   * - ``kelvin_aru.gds``
     - all
     - Layout. The SRAMs are black boxes with their LEF pins, to be merged
       with the SRAM layouts at the top.
   * - ``kelvin_aru.lef``
     - all
     - Abstract with the signal pins on M4 and M5, the supply pins on M9 under
       the bump pads, and M1 to M9 blocked over the die
   * - ``kelvin_aru_ss.lib``
     - SS, 0.63 V, 100 C
     - Functional timing model
   * - ``kelvin_aru_tt.lib``
     - TT, 0.70 V, 25 C
     - Functional timing model
   * - ``kelvin_aru_ff.lib``
     - FF, 0.77 V, 0 C
     - Functional timing model
   * - ``kelvin_aru_func_ss.sdc``, ``_tt``, ``_ff``
     - one each
     - Functional constraints with the port budgets as plain delays
   * - ``kelvin_aru_shift_ss.sdc``, ``_tt``, ``_ff``
     - one each
     - Scan shift constraints with the port budgets as plain delays
   * - ``kelvin_aru.v``
     - all
     - Routed netlist with the scan chains, without fill, decap and tap
       cells
   * - ``kelvin_aru.spef``
     - all
     - Parasitics of the routed layout. The kit has one extraction rule set
       for every corner.
   * - ``kelvin_aru.bumps``
     - all
     - The twelve VDD and VSS bumps with their pads
   * - ``kelvin_aru_ir.png``, ``kelvin_aru_ir.csv``
     - SS
     - Static IR drop map at 1.25 times the peak-workload power

Checks on the views
===================

``make checks`` runs three checks of the views beside the block's own:

* ``handoff-sdc`` reads each hand-off SDC in a plain timing session with the
  netlist, the SPEF and the kit's Liberty. It fails on any warning, on a
  functional port slack more than 1 ps from that of the block's own
  constraints, and on any port that reads more than 1 ps better than in the
  sign-off run.
* ``handoff-model`` times each corner's model in a top with one instance of
  the block and compares the worst setup and hold of each port group with the
  flat block.
* ``handoff-abstract`` holds the LEF's pins to their edges and layers, its
  supply pins to the bump view bump for bump, and reads it back beside the
  kit's technology LEF alone.

Their results on the release layout are in runs/handoff-1.rst.

Limits of this release
======================

* The SRAM views of the kit are typical only. The SRAM arcs of the models,
  slack at the SRAMs, power and IR drop are estimates.
* The timing models hold the functional mode only. Scan shift is timed on the
  netlist with the shift SDC.
* The hand-off SDCs hold for this layout only, since their port delays carry
  its clock arrivals.
