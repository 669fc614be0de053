=================================
Hand-off views and project checks
=================================

Kelvin-ARU goes to chip integration as a hard block in three products. Each
has its own sign-off configuration, build folder and views. The views are
built from the product's routed layout and its extraction, and from the IR
data and workload activity that the product's whole sign-off run leaves in
its folder under ``build/signoff/``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Product
     - Sign-off configuration and run folder
     - Layout
     - Views and make targets
   * - 1.0 GHz block
     - ``signoff/kelvin_aru_block.toml``, ``build/signoff/kelvin_aru_block/``
     - ``build/block/recovery/final.def`` and ``final.gds``, after the power
       recovery, with the extraction ``12_checked.spef``
     - ``build/block/handoff/``, ``make block-handoff``, ``make block-checks``
   * - 1.1 GHz grade
     - ``signoff/kelvin_aru_fast.toml``, ``build/signoff/kelvin_aru_fast/``
     - ``build/fast/layout/final.def`` and ``final.gds``, with the extraction
       ``9_eco.spef``
     - ``build/fast/handoff/``, ``make fast-handoff``, ``make fast-checks``,
       ``make fast-abstract``
   * - Compact derivative
     - ``signoff/kelvin_aru_compact.toml``, ``build/signoff/kelvin_aru_compact/``
     - ``build/compact/layout/final.def`` and ``final.gds``, with the
       extraction ``9_eco.spef``
     - ``build/compact/handoff/``, ``make compact-handoff``, ``make
       compact-checks``

A product's views need its layout and its whole sign-off run (``make
block-signoff``, ``fast-signoff`` or ``compact-signoff``). ``make signoff``
builds and signs off the three products and runs each product's checks and
views beside the next sign-off. In the development build of release 1.8 the
views come from signoff-63 on layout block-3, signoff-61 on fast-4 and
signoff-62 on compact-5. Every view is rebuilt when its layout changes, and
none of them is committed. ``make checks`` and ``make views`` are the generic
targets that the product targets call with the product's folders and
settings, so run them through the product targets.

The products differ in a few settings of their checks and views:

* The block's checks read the layout after the power recovery, whose RVT
  cells the views take with the LVT and SLVT ones.
* The grade's checks and views take the constraints at its period
  (``CLK_PERIOD_PS`` = 909), so that the SDCs state ``clk`` at 909 ps and the
  functional models carry the workload's energy per cycle at that period. Its
  starting utilization is reported as its netlist gives it on the frozen
  outline. ``make fast-abstract`` fails unless its LEF and bump view equal
  the 1.0 GHz block's, so it needs the block's views first.
* The derivative's checks take its own settings and bump table
  (``flow/grades/compact_bumps.csv``), hold its starting utilization to at
  least 60% and add the spare cell check, and its views add the spare cell
  table.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``kelvin_aru.gds``
     - Copy of the final GDS. The SRAM macros are black boxes with their LEF pins.
   * - ``kelvin_aru.lef``
     - Abstract with the signal pins, the supply pins and every used layer blocked over the die,
       except the RVT implants, so that the 1.0 GHz block, whose power recovery places RVT
       cells, gives the same view as the grade
   * - ``kelvin_aru_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Functional timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``kelvin_aru_shift_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Scan shift timing models at the same corners, in libraries named
       ``kelvin_aru_shift_<corner>``
   * - ``kelvin_aru.v``
     - Netlist of the final layout, without fill, decap and tap cells
   * - ``kelvin_aru.spef``
     - Parasitics of the final layout, from the extraction that the flow and sign-off share
   * - ``kelvin_aru_<mode>_<corner>.sdc``
     - Constraints of ``func`` and ``shift`` at each corner, with the port budgets as plain delays
   * - ``kelvin_aru.bumps``
     - Bump view
   * - ``kelvin_aru_ir.png``, ``kelvin_aru_ir.csv``
     - Static IR drop map at 1.25 times the peak-workload power
   * - ``kelvin_aru_spares.tsv``
     - Spare cell table, compact derivative only

Timing models
-------------

Each corner's model is written in a router session that loads only that corner's libraries,
because with several corners loaded every model takes the slow clock-to-output and hides hold
misses at the top level. The functional models are written from the functional constraints and
the shift models from each corner's hand-off shift constraints, both with the
``set_driving_cell`` line removed, because the driver of the clock port would otherwise add its
delay to every arc. The clock tree is propagated and the parasitics are those of
``kelvin_aru.spef``. The writer sources the timer settings that ``MODEL_TIMER_SETUP`` names
(tools/README.rst), which time each input of a gate alone, as OpenSTA does.

Every model then gets the block's leakage at its corner as ``cell_leakage_power``, and each
functional model gets the workload's dynamic energy a cycle on ``clk``, half on each edge, as a
scalar ``internal_power`` (``scripts/model_power.py``). Both come from a power run of the corner
on the whole sign-off run's layout, extraction and workload activity (``scripts/power_groups.tcl``),
with the SRAMs' fixed figures of the specification added to the dynamic energy.

Path exceptions given with ``-through`` or ``-to`` do not enter the models, so the models can be
tighter than the block. The SRAM views have one corner only, so the SRAM arcs of the
FF and TT models are those of SS, and every figure that rests on them is an estimate.

Hand-off constraints
--------------------

The committed constraints take their port budgets from ``at_mean_arrival``, which the sign-off
command's helper defines and an integrator does not have. ``scripts/port_timing.tcl`` times the
hand-off netlist with the functional constraints in a plain timing session for each corner and
records the reference register that each clock's budgets count from, with its early and late
arrival. ``scripts/handoff_sdc.py`` then writes each mode's constraints with that helper replaced:
every ``set_input_delay`` is the budget plus the reference arrival and every ``set_output_delay``
the budget minus it, the late arrival for ``-max`` and the early one for ``-min``, as the timer
reads a reference pin. The clocks are propagated without a condition. Any other use of the
helper stops the writer.

In the shift constraints the writer moves ``set_case_analysis 1`` on ``scan_en`` from the port to
the SE pins of the scan flops and the A pins of the ``scan_out`` gates. At the port the value
also reaches the SE pins of the clock gates. The kit's clock gate has a conditional falling
CLK to GCLK arc that SE = 1 makes true, and OpenSTA then drops the unconditional arc, the only
rising one, so no register behind a clock gate would be clocked (runs/shift-1.rst). Any other
form of holding ``scan_en`` high stops the writer.

Bump view
---------

``kelvin_aru.bumps`` is written by ``scripts/write_bump_view.py`` from the product's bump table
(``flow/bumps.csv``, or ``flow/grades/compact_bumps.csv`` for the derivative), the same table that
feeds the power grid and the IR sources. It is plain text with one record a line,
lengths in um from the southwest corner of the die, and comments after ``#``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Record
     - Meaning
   * - ``DESIGN kelvin_aru``
     - Block name
   * - ``DIE x1 y1 x2 y2``
     - Die outline
   * - ``PITCH 50.000``
     - Bump pitch in both directions
   * - ``BUMP name net x y pad``
     - Bump centre and the side of its square pad on M9. The name is the net and the lattice
       position, so ``VSS_C1R0`` is column 1, row 0.
   * - ``END``
     - Last record

The writer holds the table to the lattice of the specification: the first bump is VDD at
(25 um, 25 um), the pitch is 50 um, the nets alternate in both directions, every lattice site
whose centre lies inside the die has a bump, and every pad lies inside the die. It writes nothing
when a row breaks one of these.

IR map
------

The IR check of the sign-off run leaves each rail's node voltages in ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``, at the workload's own power. Static drop is linear in the current, so
``scripts/ir_map.py`` multiplies each node's drop by 1.25. It keeps the worst drop in each 2 um
square and writes:

* the picture, one panel a rail with north up, the rail's bumps outlined in white, and a scale
  from zero to the limit of 3% of 0.63 V, above which a square is magenta,
* the CSV, with the columns ``net``, ``x_um`` and ``y_um`` (centre of the square), ``drop_mv``
  and ``drop_pct`` (of 0.63 V).

The map is a view only. Sign-off judges the drop against its limit.

Project checks
==============

The checks below cover the targets that the sign-off command does not measure. ``make
block-checks``, ``fast-checks`` and ``compact-checks`` run all of them on the product's final
layout and end with a count of passed and failed checks. Each check also runs alone by its make
target, given the product's folders as the product target gives them. Each prints its progress and ends with a PASS or FAIL line
and the matching exit code. A check whose input is missing or cannot be read fails.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Target
     - Limit
     - Make target
     - Reads
   * - SLVT share of cells
     - at most 32%
     - ``check-slvt``
     - ``final.def``
   * - Starting and final utilization
     - 52% at the start; the grade as its netlist gives it, the derivative at least 60%
     - ``check-utilization``
     - ``3_scan.def``, ``final.def``
   * - Clock insertion and skew of ``clk``
     - 350 ps, 80 ps
     - ``clock-skew``
     - ``final.def``
   * - Control outputs after reset
     - never unknown
     - ``xprop``
     - hand-off netlist
   * - Scan shift
     - every chain
     - ``scan-shift``
     - hand-off netlist, ``scan_chains_ordered.txt``
   * - Scan chain order and targets
     - 16 chains, ``pclk`` alone on chain 15, balanced, no synchronizer first stage at an end
     - ``scan-order``
     - ``final.def``, ``scan_chains_ordered.txt``
   * - Port cells
     - one cell at every signal port, within 10 um of its pin
     - ``port-cells``
     - ``final.def``
   * - Outline and pins
     - 3:2 outline, every pin on its edge and layer, supply pins on the bumps
     - ``outline-pins``
     - ``final.def``, the bump table
   * - Hand-off constraints
     - no warning; port slacks within 1 ps
     - ``handoff-sdc``
     - hand-off netlist, SPEF and SDCs, the sign-off run's timing
   * - Timing models
     - hold never more than 1 ps optimistic, setup and hold within 5 ps, by port group, in both
       modes; every scan chain timed at both ends; the power read back through each model
       within 1% of the block's leakage and workload power at its corner
     - ``handoff-model``
     - hand-off models and SDCs, the flat block's port timing, the corner's power run
   * - Abstract and bump view
     - pins on their edges and layers, supply pins on the bumps, clean read-back
     - ``handoff-abstract``
     - hand-off LEF and bump view, ``final.def``
   * - Pin access
     - every signal pin routed from outside with no router violation
     - ``handoff-access``
     - hand-off LEF, the technology LEF
   * - Spare cells, compact derivative only
     - every group whole, placed and tied; every spare flop on a core chain on ``clk``'s tree
     - ``spare-table``
     - ``final.def``, ``scan_chains_ordered.txt``, ``flow/grades/spares.tcl``

SLVT share
   The share of SLVT cells (names ending in ``_SL``) among the standard cells. Taps and endcaps,
   fill and decap cells carry no logic and are counted out, as are the macros. Clock buffers and
   clock gates count.

Utilization
   Cells, taps and macros over the core, which is the box around the rows. Fill and decap cells
   are not counted. The starting figure is taken after the scan flop swap, when the core holds
   the synthesized cells with their scan flops and the taps, which is what the floorplan sizes
   the core for. It must round to 52%. The final figure is reported, and the routed layout must
   lie on the same outline.

Clock insertion and skew
   The routed layout is extracted and timed at SS with the clock propagated and the derates
   removed. The sinks are every register clock pin on ``clk`` (clock gates aside) and the
   fourteen SRAM clock pins. The insertion is the latest rising arrival and the skew is the
   latest minus the earliest. A sink that gets no edge of ``clk`` fails the check.

Control outputs after reset
   ``tests/xprop/`` runs the netlist in four states from an unknown start, with the kit's cell
   models and the project's own SRAM and clock gate models. Both resets are held low for 100 ns
   and released. The testbench then writes ``CHUNK_SIZE`` and ``CTRL``, reads ``STATUS`` twice and
   sends two chunks of four beats, at step 0 and step 1. It samples ``up_ready``, ``dma_ready``,
   ``dn_valid``, ``dn_last``, ``evt_valid``, ``evt_code``, ``evt_error``, ``apb_pready``,
   ``apb_pslverr`` and ``scan_out`` at every falling edge of ``clk`` from the release of the
   resets. It fails if any of them is unknown, and also if the stimulus does not give eight
   downstream beats, two events and four APB answers.

Scan shift
   ``tests/scan/`` runs the netlist in four states with ``test_mode`` and ``scan_en`` high and both
   clocks at 10 ns. Each chain gets its own pseudo-random bits, and each bit must appear at its
   ``scan_out`` after exactly as many shifts as the chain has flops, inverted once for each flop.
   The chain lengths come from ``scan_chains_ordered.txt``, which the scan order stage writes after
   the clock tree, and whose flops must all be in the netlist. The check shows the length and
   polarity of every chain, not the order of the flops within it. ``scan-order`` holds the order
   itself: it traces every chain in the final DEF from ``scan_in`` through each flop's QN to the
   next SI and on to ``scan_out``, and checks the chain targets of the floorplan check.

Hand-off constraints
   Each hand-off SDC is read in a plain timing session with the hand-off netlist and SPEF and
   the kit's Liberty of its corner, and every port's worst setup and hold slack is written out.
   The session must print no warning or error from the point where it reads the constraints.
   In the functional mode each port's slacks must lie within 1 ps of those that the block's own
   constraints give in the same session type. In both modes no port may read more than 1 ps
   better than in the sign-off run's timing, whose facts name some path of each port but not
   always its worst, so that comparison is one-sided.

Port cells
   ``scripts/check_floorplan.py`` with ``--only ports --routed`` finds the cells on each signal
   port's net, the loads of an input or the driver of an output. Each port must have exactly one,
   within 10 um of the pin's centre (Manhattan distance to the cell's outline), the clock ports'
   tree roots included. Ports that drive or read no cell are counted and left out. The same check
   runs in CI on the placed layout, where the clock ports have no tree yet and are not judged.

Outline and pins
   The same script with ``--only outline,pins,bumps`` holds the routed outline to 3:2 with its
   long side east to west, every pin to the edge and layer of the floorplan's pin rules, and the
   supply pins to the bumps of the product's bump table.

Timing models
   ``scripts/model_top.py`` writes a top with one instance of the block, and
   ``scripts/time_model.tcl`` times each corner's model there with the hand-off SDC of its mode,
   the clocks propagated and the instance's cell delays derated by 0.95 and 1.05, since the
   model's clock-to-output arcs carry no derate. ``scripts/compare_ports.py`` compares the worst
   setup and hold slack of each port group with the flat block's, timed with the block's own
   functional constraints or with the hand-off shift constraints. In shift it fails if any
   ``scan_in`` or ``scan_out`` port lacks a setup or hold path on either side. A group fails if its hold
   reads more than 1 ps better through the model, or if either slack differs by more than 5 ps.
   The resets are not compared, because their maximum delay ignores the clock latency that the
   model's arcs already hold. ``scripts/model_insertion.py`` reads the clock tree path arcs.

Abstract and bump view
   ``scripts/check_abstract.py`` holds every signal pin of the LEF to the direction and rectangle
   of its DEF port and to the edge and layer of the floorplan's pin rules, checks the outline
   against the DEF and the bump view, and requires that every bump pad hold supply shapes of its
   own net and that no supply shape lie outside a pad of its net. The router then reads the
   technology LEF and the abstract alone, and any warning or error fails the check.

Pin access
   ``scripts/access_top.py`` writes a top with one instance of the abstract and one port for
   each signal pin, and ``scripts/access_top.tcl`` places the block 24 um inside a larger die,
   puts each port on the top's edge that its pin faces, on the pin's layer and track, and routes
   on M2 to M7 with the technology LEF and the abstract alone. Every net must be routed and join
   its port to its pin in one piece, and the detailed router must leave no violation.

Spare cells
   ``scripts/spare_table.py`` runs in ``make compact-checks`` and holds each spare group of the
   routed layout to the group's cell list in ``flow/grades/spares.tcl``. Every group must be whole
   and placed. Every input of a spare gate and the data input of each spare flop must hang on the
   group's tie cell and on nothing else, and no spare gate output may drive a net. Each spare flop
   must sit on one of the core chains, with its clock pin on a net that traces back to ``clk``
   through the tree and its scan enable driven. The same script writes the spare cell table of the
   views, one row a cell with its instance, cell, place in um, group and, for a flop, its chain
   and position on it.

   For a metal fix, ``SPARE_USED`` names a table of the spare cells that it uses, which the
   script reads with ``--used``. A listed cell must be off its tie net, with its output driving a
   net, and every other spare must stay tied as above. The table of the views then gains a use
   column. The derivative of release 1.8 uses none.

The cell models of the kit are RVT-named, so ``scripts/gate_models.py`` writes a wrapper for each
LVT and SLVT cell name of the netlist into the build folder. The tests in ``tests/`` feed each
check a bad input (an SLVT share over the limit, a utilization off target, a clock pin without a
clock, a bump on the wrong net, a voltage above the supply, a ready flop without reset, a chain
one flop short, a port slack moved by 2 ps, a pin on the wrong edge, a supply shape off its bump)
and expect it to fail. ``make model-test`` runs them.
