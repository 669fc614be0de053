==========================================
shift-1: scan shift timing of the hand-off
==========================================

Kelvin-ARU has 16 scan chains. Chains 0 to 14 run on ``clk`` and chain 15 on ``pclk``, and in scan
shift both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` held at 1. 22 of the kit's clock
gates (``ICGx*_ASAP7_75t_*``) drive 6,774 register clock pins, and 12 ``scan_in`` and 11
``scan_out`` ports reach their chains through gated registers. This run times the scan shift mode of
the rel-5 hand-off netlist and SPEF in plain OpenSTA 3.1.0 with ``scripts/port_timing.tcl``, and
writes and checks a shift timing model of each corner. The port budgets take rel-5's functional
arrival tables.

Cause
=====

Every clock gate's SE pin is driven by ``scan_en`` AND ``test_mode`` (the AND gate ``_079747_``
and its buffers), so the case values reach all 22 gates as SE = 1. The kit's cell is a
``latch_posedge_precontrol`` integrated gate with a statetable and ``GCLK = CLK & IQ``. Its CLK to
GCLK arc comes in three timing groups: two ``combinational_fall`` groups with
``when : "(ENA) + (!ENA * SE)"`` and ``when : "(!ENA * !SE)"``, and one group with no condition,
the only one with a rising table. OpenSTA disables a conditional arc whose condition reads 0, and
it also disables the unconditional arc between the same pins when a conditional one reads 1.
With SE = 1 the first condition reads 1, so only its falling arc is left and no rising edge of
``clk`` reaches GCLK. ENA held at 1 would do the same. The statetable leaves GCLK at X, so the
constant propagation puts no value on the clock itself. The gate on the first flop of chain 0
(``dma_input.stage_gate.gate``) at SS, with rel-5's hand-off shift SDC::

    dma_input.stage_gate.gate/SE logic value 1
    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 13.40:14.17
      v -> v 14.35:15.03
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 14.45:15.13
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 14.35:15.03
    dma_input.stage_gate.gate CLK GCLK constant SE=1
    dma_input.stage_gate.gate CLK GCLK when: !ENA*!SE constant SE=1

``report_arrival`` at ``dma_input.stage_data[22]$_DFF_P_/CLK`` then gives ``(clk v) r ---:--- f
5175.52:5203.26`` and no ``(clk ^)`` line, and ``report_checks -through`` its SI pin finds no path.
None of the 6,774 gated register clock pins has a rising arrival, and ``check_setup`` counts
9,986 unconstrained endpoints.

Two run-time copies of the kit's SEQ Liberty, outside the repository, confirm the cause with the
unchanged rel-5 SDC. With the one ``when`` line of the true falling arc removed from each gate
(10 lines a file), the unconditional arc stays enabled, the flop reads ``(clk ^) r
158.37:185.04``, and all 16 chains are timed with the slacks of the new constraints below. With
``clock_gating_integrated_cell`` and the ``clock_gate_*_pin`` attributes removed instead (50
lines), nothing changes and the same 23 scan ports stay untimed, so OpenSTA's handling of the
clock-gating attributes plays no part. The gates' ENA setup and hold checks are the Liberty's own,
with ``when : "!SE"``, and SE = 1 turns them off.

Shift constraints of the hand-off
=================================

``scripts/handoff_sdc.py`` now writes the hand-off shift SDCs with ``scan_en`` held at 1 where it
selects the scan path, and no longer at its port:

.. code-block:: tcl

    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
    set_case_analysis 1 [get_pins scan_out_gate_*/A]

The first line takes the SE pins of all 12,134 scan flops. The second takes the 16 gates that
pass each chain's last flop to ``scan_out``. ``test_mode`` stays at 1 at its port, because it
bypasses the reset synchronizers, and with ``scan_en`` free at the AND gate the clock gates' SE
pins read X. The pins held constant are a subset of those that the port value held, and no false
path or disabled arc is added. Any other form of holding ``scan_en`` high makes the writer fail.
The functional SDCs are byte for byte those of rel-5.

Held at the scan flops alone, ``scan_en`` also drives the scan_out gates. The model then gains a
``scan_en`` to ``scan_out`` arc, and its ``scan_out`` setup slacks read 3.8 to 3.9 ps below the
flat block's at SS. In the router's flat timing the slew at the gates' output moves by 0.4 ps
(``scan_out_gate_0/Y``, 9.571 ps against 9.194 ps), and the larger difference in the model was not
traced further. Since 1 is the shift value at these gates too, they are held as well.

Two kinds of check are added in shift, and both pass. The clock gates' enable paths (ENA) are
timed because their checks hold for SE = 0, with a worst setup slack of 5,561.5 ps and a worst
hold slack of 198.0 ps at SS (5,737.4 ps and 111.7 ps at FF). In shift the gates are open whatever
ENA does, so these checks only add pessimism. ``scan_en`` has no budget in shift, so its paths to
the 22 SE pins are the only unconstrained endpoints left. All 6,774 gated register clock pins now
have a rising arrival.

The same form would also serve the block's own ``constraints/shift.sdc``, which describes the
same shift state. It is not applied there, because the readers of that file already clock the
gated registers with ``scan_en`` held at the port: sign-off times every chain, and the router's
model written from rel-5's shift SDC has the arcs of all 16 chains. The change would only add the
clock gates' enable checks, which hold for SE = 0 and add pessimism in shift.

Scan ports before and after
===========================

Worst setup / hold slack in ps of each scan port, from ``port_timing.tcl`` in plain OpenSTA on
the rel-5 hand-off netlist and SPEF. Before is rel-5's hand-off shift SDC and after is the new one.

================  ==============  ==============  ==============  ==============
Port              SS before       SS after        FF before       FF after
================  ==============  ==============  ==============  ==============
``scan_in[0]``    untimed         5685.2 / 153.0  untimed         5811.5 / 71.6
``scan_in[1]``    untimed         5721.0 / 121.4  untimed         5830.0 / 55.2
``scan_in[2]``    untimed         5732.4 / 111.2  untimed         5832.8 / 53.7
``scan_in[3]``    untimed         5722.3 / 119.4  untimed         5830.1 / 55.1
``scan_in[4]``    5723.0 / 119.0  5723.0 / 119.0  5829.6 / 55.7   5829.6 / 55.7
``scan_in[5]``    untimed         5738.0 / 106.4  untimed         5837.6 / 49.9
``scan_in[6]``    untimed         5763.4 / 84.1   untimed         5849.0 / 39.2
``scan_in[7]``    untimed         5778.8 / 69.7   untimed         5859.2 / 30.0
``scan_in[8]``    untimed         5777.3 / 71.2   untimed         5858.9 / 30.8
``scan_in[9]``    5808.6 / 41.3   5808.6 / 41.3   5876.7 / 13.9   5876.7 / 13.9
``scan_in[10]``   untimed         5726.7 / 115.8  untimed         5826.2 / 59.6
``scan_in[11]``   untimed         5799.2 / 52.1   untimed         5871.6 / 19.9
``scan_in[12]``   5779.0 / 70.7   5779.0 / 70.7   5860.0 / 30.8   5860.0 / 30.8
``scan_in[13]``   untimed         5798.3 / 52.5   untimed         5871.2 / 21.0
``scan_in[14]``   untimed         5767.9 / 77.3   untimed         5850.4 / 36.4
``scan_in[15]``   5865.4 / 43.0   5865.4 / 43.0   5912.5 / 15.1   5912.5 / 15.1
``scan_out[0]``   untimed         5620.7 / 285.1  untimed         5780.2 / 154.4
``scan_out[1]``   untimed         5647.3 / 261.5  untimed         5799.1 / 139.8
``scan_out[2]``   untimed         5580.8 / 319.2  untimed         5759.4 / 174.0
``scan_out[3]``   5582.8 / 318.3  5582.8 / 318.3  5761.8 / 169.3  5761.8 / 169.3
``scan_out[4]``   untimed         5626.7 / 280.1  untimed         5785.7 / 150.8
``scan_out[5]``   untimed         5629.3 / 280.3  untimed         5791.3 / 146.2
``scan_out[6]``   untimed         5686.1 / 229.3  untimed         5819.3 / 121.7
``scan_out[7]``   untimed         5694.5 / 221.6  untimed         5826.6 / 115.7
``scan_out[8]``   5682.7 / 231.5  5682.7 / 231.5  5818.5 / 122.3  5818.5 / 122.3
``scan_out[9]``   untimed         5584.8 / 322.7  untimed         5769.0 / 166.2
``scan_out[10]``  untimed         5716.7 / 203.2  untimed         5837.2 / 105.6
``scan_out[11]``  5727.3 / 196.1  5727.3 / 196.1  5842.6 / 102.0  5842.6 / 102.0
``scan_out[12]``  untimed         5735.1 / 191.0  untimed         5847.7 / 98.6
``scan_out[13]``  untimed         5616.8 / 296.8  untimed         5785.5 / 151.6
``scan_out[14]``  5782.2 / 147.6  5782.2 / 147.6  5869.7 / 77.0   5869.7 / 77.0
``scan_out[15]``  5798.4 / 133.1  5798.4 / 133.1  5880.9 / 67.4   5880.9 / 67.4
================  ==============  ==============  ==============  ==============

TT gives the same picture, with 9 of 32 scan ports timed before and 32 after. The chains that
were timed before keep their slacks to the last digit. In all, 914 of 931 ports are timed after
and 114 before. The 17 left are the resets and ``test_mode`` (held at 1), ``scan_en`` (no
budget), and ``apb_penable``, ``apb_pprot[2:0]`` and ``apb_pwdata[31:23]``, which are untimed in
the functional mode too. No port warned after the SDC was read. Against rel-5 sign-off's shift
facts, 1,104 slacks at SS are timed by both, the largest optimism is 0.33 ps (0.46 ps at TT), and
no slack that sign-off times is left untimed (1,048 were before). Sign-off's facts list no
``scan_out`` path.

Shift timing models
===================

The router's ``write_timing_model`` wrote ``kelvin_aru_shift_<corner>.lib`` one corner a session
from the hand-off shift SDC of the corner without ``set_driving_cell``. Every model has setup and
hold arcs from each ``scan_in`` and a clock-to-output arc to each ``scan_out`` on the chain's own
clock, for all 16 chains. ``scan_en`` has setup and hold arcs to ``clk`` (the clock gates' SE
pins), and ``test_mode`` has none, since it is held at 1. A model written from rel-5's SDC, with
``scan_en`` held at its port, also has the arcs of all 16 chains, so the router's timer clocks
the gated registers with SE = 1 where OpenSTA does not.

Each model was timed in a top with one instance and the hand-off shift SDC, as ``handoff-model``
does, and compared with the flat block under the same SDC, since the block's own shift
constraints leave the gated chains untimed in OpenSTA.

.. list-table:: Shift model minus flat block, worst slack of each group in ps (setup / hold)
   :header-rows: 1

   * - Group
     - SS
     - TT
     - FF
   * - upstream
     - -0.2 / -1.4
     - -1.3 / -0.0
     - -0.3 / +0.0
   * - downstream
     - -0.1 / **-5.0**
     - -2.3 / -3.1
     - -2.3 / -1.4
   * - dma
     - -1.8 / **+2.9**
     - -2.5 / **+3.2**
     - -2.6 / **+2.9**
   * - events
     - -0.3 / -0.2
     - -0.3 / +0.0
     - -0.2 / +0.0
   * - apb
     - -0.3 / -0.2
     - -0.2 / -0.1
     - -0.2 / -0.1
   * - scan
     - +0.2 / +0.1
     - +0.2 / -0.1
     - +0.2 / -0.1

The scan group (32 chain ports and ``scan_en``) agrees within 0.2 ps at every corner.
``handoff-model`` now compares both modes and fails at all six sessions. The functional ones read
as at rel-5, and the shift ones fail on DMA hold, and at SS on downstream hold, 5.01 ps against
the 5 ps tolerance. Hold does not depend on the period, and the shift hold figures of these two
groups equal or improve on the functional ones, with the causes given in handoff-1 (the lumped pin
capacitance of the DMA pins and the router's timing of some port paths). ``compare_ports.py
--mode shift`` also fails when a chain port is untimed on either side. On rel-5's flat shift
timing it reports 23 of 32.

The ``make handoff-model`` rules were run in a scratch build that holds the rel-5 views, and
gave the same tables.

Release 1.1 layout
==================

On the rel-6 layout, with the port cells at their pins and the models written with each gate
input timed alone (runs/ports-1.rst, runs/timer-1.rst), every shift group agrees with the flat
block within 0.6 ps in setup and 0.1 ps in hold at SS, TT and FF, and ``handoff-model`` passes
all six sessions. All 32 scan ports are timed in every shift session of ``handoff-sdc``. The
shift models are written into libraries of their own, ``kelvin_aru_shift_<corner>``.

Not checked
===========

* Sign-off's shift mode and ``constraints/shift.sdc`` are unchanged. The hand-off form was not
  run through the ECO or sign-off.
* ``scan_en`` has no budget in shift, so its arcs to the clock gates are in the models but are
  not timed at any level.
* The filters of the hand-off SDC find the cells of a flat block. A top that instantiates the
  netlist must scope them to the instance. No such top was timed.
* The model's 3.8 ps at the ``scan_out`` ports with ``scan_en`` free at the scan_out gates was
  traced no further than the slew at the gates' output.
* The shift arrival tables were not derived again. Both modes take the functional ones, as
  before.
* The SRAM arcs of every model rest on the typical-only SRAM views and are estimates.
