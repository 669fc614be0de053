==========================
Kelvin-ARU release notes
==========================

Release 1.2 hands Kelvin-ARU to chip integration as a hard block,
``kelvin_aru``, 219.51 by 146.34 um, with 14 SRAM macros inside. It is
signed off in the functional mode at 1.0 GHz and in scan shift at 100 MHz, at
the SS, TT and FF corners of the ASAP7 kit. The integration notes
(doc/integration.rst) give the clock, port, reset, supply and margin rules that
go with the views.

Release 1.2
===========

Release 1.2 changes one behaviour of the event counters, as an ECO on the
routed layout of release 1.1. It is the layout rel-7-eco1, built by ``make
signoff`` from a clean checkout of ``fe11bca`` and judged by ``make release``
at ``f5895b3`` on the same build, whose ECO stage wrote the same layout again
(runs/release-3.rst). doc/eco.rst describes the patch.

For software:

* A clearing write to ``CNT_*`` that meets an increment of the same counter
  in one core cycle leaves the counter at 1, also when it was saturated.
  Releases 1.0 and 1.1 leave it at 0, so a driver that reads and clears
  ``CNT_RETRY`` or ``CNT_FAILED`` during traffic can miss one event a clear
  there. Note that events between the read and the clearing write are still
  cleared with the count, as before, since a read and a clear are two APB
  accesses. Registers, reset values, strobes, saturation and every other
  outcome are those of 1.1 (doc/interface.rst).

For integration:

* The abstract and the bump view are byte for byte those of 1.1, so the top's
  floorplan, pin routes and supply need no change.
* The netlist, the GDS, the SPEF, the timing models, the hand-off SDCs and the
  IR map change and must replace their 1.1 copies. The ECO adds 25 cells
  beside the counters in the register file and routes 50 nets; no port, pin,
  clock tree cell or placed cell of 1.1 moved.
* Port timing is that of 1.1 within 1 ps of data arrival. The clock arrival
  to balance (doc/clock_arrival.rst) is unchanged at 0.1 ps.

The commits that rebuild each release:

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Release
     - Commit
     - Notes
   * - 1.2
     - ``f5895b3``
     - ``fe11bca`` gives the same layouts. ``make signoff`` builds the 1.1 layout in ``build/layout``, signs it
       off with its views in ``build/frozen/handoff``, then the ECO in
       ``build/eco1/layout`` with the 1.2 views in ``build/handoff``.
   * - 1.1
     - ``5038a41``
     - Any commit up to ``5f8693c`` rebuilds the same layout and views.
   * - 1.0
     - ``be744f0``
     - The layout flow changed in 1.1, so only this commit gives 1.0.

Release 1.1
===========

Release 1.1 is the layout rel-6, built by ``make signoff`` from a clean
checkout of ``5038a41`` and judged by ``make release`` at ``7e27341``, whose
changes since ``5038a41`` touch only the views and their checks. The RTL and
the outline are those of 1.0. What changes for integration:

* Every signal port has one cell of its own within 4.5 um of its pin, and
  every pin net carries at most 4.6 um of wire and 0.48 fF (1.0: up to
  248.7 um and 33.2 fF, at ``rst_n``; 13.6 fF at the DMA pins). The worst
  pin net of each group is in runs/ports-1.rst.
* The timing models agree with the flat block within 0.6 ps in every port
  group at every corner, and no group's hold reads more than 0.1 ps better
  through a model. The 7 ps of extra DMA hold slack that 1.0 asked for is no
  longer needed.
* New scan shift models, ``kelvin_aru_shift_<corner>.lib``, in libraries of
  their own name, with the scan ports of all 16 chains and ``scan_en`` at the
  clock gates.
* The hand-off shift SDCs hold ``scan_en`` at the scan flops and the
  ``scan_out`` gates instead of at the port, so that plain OpenSTA times all
  32 scan ports. Their cell filters name the block's own cells.
* The abstract is unchanged in form. A top with a port facing each of its 933
  signal pins routes with no violation (runs/access-1.rst).
* The clock arrival to balance moves with the new tree: the mean ``clk``
  arrival at the port registers is 248.5 ps at SS (1.0: 261.8 ps), see
  doc/clock_arrival.rst. Every view of 1.0 must be replaced by its 1.1 copy.

The commits from ``7e27341`` to ``5f8693c`` change views' checks, pictures,
records and documents; none changes the RTL, the constraints or a flow stage.
To rebuild release 1.1, check out ``5038a41``, or any commit up to
``5f8693c``, and run ``make signoff`` with ``build/`` empty. Release 1.2 adds
its ECO on top of this flow, and its checkout still rebuilds the 1.1 layout
first.

Release 1.0
===========

Release 1.0 was built and judged at commit ``be744f0``; the commits after
it up to ``b106a00`` change records and notes, and let ``make signoff``
build the views where an own check fails; none changes the layout. To
rebuild release 1.0, check out ``be744f0`` and run ``make signoff`` with
``build/`` empty. Release 1.1 changes the layout flow, so only that commit
gives the 1.0 views.

Views
=====

``make signoff`` builds every view of the release 1.2 layout from a clean
checkout into ``build/handoff/``, after the ECO's whole sign-off run, and
``make eco1-handoff`` builds them again from an existing ECO layout and
sign-off run. The views of the 1.1 layout that the same run signs off first
go to ``build/frozen/handoff/``. No view is committed.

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
   * - ``kelvin_aru_shift_ss.lib``, ``_tt``, ``_ff``
     - one each
     - Scan shift timing model (from 1.1)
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

``make checks`` runs four checks of the views beside the block's own:

* ``handoff-sdc`` reads each hand-off SDC in a plain timing session with the
  netlist, the SPEF and the kit's Liberty. It fails on any warning, on a
  functional port slack more than 1 ps from that of the block's own
  constraints, and on any port that reads more than 1 ps better than in the
  sign-off run.
* ``handoff-model`` times each corner's model in a top with one instance of
  the block and compares the worst setup and hold of each port group with the
  flat block, in the functional mode and, from 1.1, in scan shift.
* ``handoff-abstract`` holds the LEF's pins to their edges and layers, its
  supply pins to the bump view bump for bump, and reads it back beside the
  kit's technology LEF alone.
* ``handoff-access`` (from 1.1) routes a top to every signal pin of the
  abstract and fails on any router violation or unjoined pin.

The results of 1.0 are in runs/handoff-1.rst, those of 1.1 in
runs/ports-1.rst, runs/shift-1.rst and runs/access-1.rst.

Limits
======

* The SRAM views of the kit are typical only. The SRAM arcs of the models,
  slack at the SRAMs, power and IR drop are estimates.
* In 1.0 the timing models hold the functional mode only, and DMA hold reads
  up to 6.1 ps better through them than on the flat block.
* The hand-off SDCs hold for this layout only, since their port delays carry
  its clock arrivals.
