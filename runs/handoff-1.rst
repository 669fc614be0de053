=============================================
handoff-1: hand-off views against the block
=============================================

The hand-off views of the rel-4 layout were checked with the three new checks of ``make checks``
(``handoff-sdc``, ``handoff-model``, ``handoff-abstract``). The build was a fresh run of the flow
from the commit that added the checks, and its routed DEF was identical to rel-4's, byte for
byte. The sign-off facts that ``handoff-sdc`` reads came from the whole run signoff-4 on rel-4.

Hand-off constraints
====================

The first version took the output delays from the reference register's early arrival for
``-max``. Every output then read 9.1 ps (``pclk``) to 37.2 ps (``clk``) away from the block's own
constraints at SS, which is the spread between the register's early and late arrival. The timer
takes the late arrival for every ``-max`` delay and the early one for every ``-min`` delay, on
outputs as on inputs, and the writer now does the same.

The shift constraints first took the arrivals of a session with the shift constraints. There,
OpenSTA clocks no register behind a clock gate whose test enable is held high (the kit's gate
passes no rising edge then), so ``at_mean_arrival`` picked its reference among the ungated
registers. Sign-off clocks them, and its reference lies 1.4 to 3.0 ps away. Both modes now take
the functional session's arrivals, over every register of the same tree.

.. list-table:: Hand-off SDC against the block's own constraints and sign-off's timing
   :header-rows: 1

   * - Session
     - Ports timed
     - Largest difference from the block's constraints
     - Slacks also in sign-off's facts
     - Largest optimism against sign-off
   * - func SS
     - 931
     - 0.001 ps
     - 1,074
     - 0.32 ps
   * - func TT
     - 931
     - 0.001 ps
     - 1,074
     - 0.46 ps
   * - func FF
     - 931
     - 0.001 ps
     - 1,073
     - 0.33 ps
   * - shift SS
     - 9 of 32 scan ports
     - not compared
     - 56
     - 0.31 ps
   * - shift TT
     - 9 of 32 scan ports
     - not compared
     - 56
     - 0.46 ps
   * - shift FF
     - 9 of 32 scan ports
     - not compared
     - 55
     - 0.33 ps

No session printed a warning after it read the constraints. Sign-off's facts name one path for
some ports, not always the port's worst, so that comparison is one-sided. At func SS 46 slacks
read more than 1 ps worse in the hand-off session than the path that sign-off names, all of them
ports whose worst path sign-off does not list (``up_data[8]``: 223.0 ps to ``head_data[8]``,
where sign-off lists 287.8 ps to ``skid_entry[0].entry[8]``). In shift mode the block's own
constraints cannot be compared in the same timer, because they pick another reference register
there, and the chains through gated registers (12 of 16 ``scan_in``, 11 of 16 ``scan_out``) stay
untimed in OpenSTA.

Timing models
=============

The models of an earlier trial were written from the router's own extraction, 10% above the
extraction that sign-off uses, and read up to 8.4 ps of hold too good at the DMA inputs. They are
now written from ``9_eco.spef``. The model's setup and hold arcs carry the 5% derate and its
clock-to-output arcs do not, so the top derates the instance's cell delays by 0.95 and 1.05. No
arc carries the uncertainty, and the clock tree path arcs enter no path.

.. list-table:: Model minus flat block, worst slack of each group in ps (setup / hold)
   :header-rows: 1

   * - Group
     - SS
     - TT
     - FF
   * - upstream
     - -0.3 / -1.4
     - -1.3 / -0.0
     - -0.4 / +0.0
   * - downstream
     - -1.7 / -5.8
     - -2.9 / -3.3
     - -3.0 / -2.7
   * - dma
     - -2.0 / **+2.9**
     - -2.8 / **+3.2**
     - -2.8 / **+2.9**
   * - events
     - +0.7 / -0.2
     - +0.3 / +0.0
     - +0.0 / +0.0
   * - apb
     - -0.4 / -0.2
     - -0.3 / -0.1
     - -0.2 / -0.1

``handoff-model`` fails at every corner and stands in signoff/pending. Two causes were found.

* DMA hold. The DMA pins lie under the staging SRAMs and their nets carry up to 14 fF to the
  first cell. The model holds that net as the pin's lumped capacitance, so the top's
  ``BUFx2_ASAP7_75t_L`` sees a plain load and gives a 51.4 ps edge at ``dma_data[126]``, where
  the routed net gives 59.7 ps at the pin and 69.0 ps at the first buffer. The model's hold arc
  then reads 6.1 ps better than the flat path (92.5 ps flat, 98.7 ps through the model, SS). With
  ideal input edges on both sides, the DMA group agreed within 0.0 ps and every DMA pin within
  0.6 ps. The integration notes ask the top for 7 ps more hold slack at ``dma_*`` through the
  model.
* Timer. The router, which writes the models, times some port paths up to 11 ps apart from
  OpenSTA on the same netlist and SPEF (``up_data[83]`` hold 54.1 ps in the router, 65.2 ps in
  OpenSTA). The models follow the router: at SS its flat timing agrees with them within 0.7 ps in every
  group but DMA. This makes the models pessimistic there, and downstream hold at SS misses the
  5 ps tolerance by 0.8 ps.

Neither cause is in the layout rules or in the model writer's options, and the release layout
stays as it is.

.. list-table:: Clock tree path arcs of the models, rise, at the driver's edge
   :header-rows: 1

   * - Corner
     - ``clk`` minimum to maximum
     - ``pclk`` minimum to maximum
   * - SS
     - 231.4 to 282.4 ps
     - 49.3 to 53.6 ps
   * - TT
     - 182.0 to 220.1 ps
     - 38.3 to 41.7 ps
   * - FF
     - 154.9 to 186.7 ps
     - 32.0 to 35.1 ps

Abstract and bump view
======================

::

    check_abstract: ports: ok, 933 signal ports of the DEF, 933 signal pins in the abstract
    check_abstract: edges: ok, 933 pins, west 267, east 267, south 258, north 139, 2 at the southwest corner (reach 10 um)
    check_abstract: supply: ok, 24 supply shapes on 12 bumps (6 VDD, 6 VSS), 2 shapes a pad
    read_abstract: macro kelvin_aru, class BLOCK, size 219.510 x 146.340 um
    read_abstract: supply pin VDD, POWER, 12 shapes on M9
    read_abstract: supply pin VSS, GROUND, 12 shapes on M9
    read_abstract: 935 pins, 933 signal and 2 supply
    handoff-abstract: PASS

The router read the technology LEF and the abstract alone with no warning or error. Copies of the
views with a pin moved to the north edge, a supply strap moved 20 um, a bump removed and a strap
on an undefined layer each failed the check.

Not checked
===========

* The abstract blocks M1 to M9 over the whole die, pins included, as the router writes it. No
  top-level route to the pins was tried.
* The shift-mode chains through gated registers in OpenSTA (see above). There is no scan shift
  timing model.
* The reset inputs through the models, whose bound ignores the clock latency that the arcs hold.
* The SRAM arcs of every model rest on the typical-only SRAM views and are estimates.
