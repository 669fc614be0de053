Hold at the scan inputs in shift mode
=====================================

Timing repair after the tree and at global route runs on the functional constraints, which hold
``scan_in`` at 0. The paths from the ``scan_in`` ports to the first flop of each chain are
therefore timed only in shift mode, where they have a minimum input delay of 0 against the mean
clock arrival. The extracted route-2 layout missed hold on four of them::

    Startpoint: scan_in[14] (input port clocked by clk)
    Endpoint: regfile.counter[5][15]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
       0.0  142.4 v input external delay
      17.2  160.5 v scan_in_buf_14/Y (BUFx4_ASAP7_75t_L)
       3.1  163.6 v regfile.counter[5][15]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
     167.2  clock network delay at the flop, then 10.0 uncertainty and 6.7 hold time
     -20.3  slack (VIOLATED)

The input buffer and repeaters of each chain are kept from repair, so that repair in functional
mode does not strip them while case analysis holds their nets constant. The ECO therefore runs
once a mode, each in a session of its own on parasitics extracted from the layout it starts
from. Functional mode had no violation, and its session wrote the layout unchanged. The shift
session opens the 46 scan input nets to hold repair, closes them again afterwards, and routes
only the nets that gained, lost or moved a pin.

A first shift round aimed every endpoint under 2 ps of hold slack at the margin and inserted 531
buffers for the four endpoints that missed. With repair held to the endpoints that miss, it
inserted four::

    eco: 4 cells added, 24 nets touched, 16 wires removed
    eco: 0 router violations left after the shift round

=====================  ===============  ===============
Figure, extracted      route-2          eco-1
=====================  ===============  ===============
func SS setup / hold   +37.4 / +21.5    +37.4 / +21.5
func FF setup / hold   +205.7 / +5.5    +205.5 / +5.5
shift SS hold          -17.9            +21.5
shift FF hold          -20.3            +5.5
Hold TNS, shift FF     -33.5            0
Router violations      0                0
=====================  ===============  ===============

eco-2 is the same ECO on route-3, the layout of a newer netlist. There functional mode missed
hold at FF by 3.3 ps after routing (2.8 ps in the ECO's session, which loads both corners), and
both rounds changed the layout::

    eco: func before the ECO: setup WNS 18.4 ps, hold WNS -2.8 ps, 0 limit violations
    eco: 61 cells added, 267 nets touched, 147 wires removed
    eco: shift before the ECO: setup WNS 818.9 ps, hold WNS -1.5 ps, 0 limit violations
    eco: 9 cells added, 44 nets touched, 28 wires removed

It left hold at FF at +1.9 ps in both modes, just under the ECO's margin of 2 ps, since the
repair aims only at the endpoints that miss.

Sign-off's own timing of eco-2 (``--only slack,electrical,clocks,constrained,routing,placement``)
passed every check but hold at FF::

    FAIL  slack        34 of 36 items passed, 388 s
            fail hold/func/FF: -0.001698 ns (at least 0), dma_data[47] to dma_input.stage_data[47]$_DFF_P_/D; 1 of 25180 endpoints miss, by 0.001698 ns in all

The router's timing put this path at +2.3 ps. Timed by the router with sign-off's parasitics it
read -1.6 ps, so the difference lies in extraction alone. The router's extraction gives 10% more
wire capacitance over the whole layout (77.9 pF against 70.7 pF) and 8.1 fF against 6.9 fF on
this input net, which slows the input's hold buffer by 5 ps at FF. Sign-off's FF parasitics
equal its SS ones. The ECO now runs whenever hold is under a margin of 5 ps, and repairs the
endpoints under it (eco-3)::

    eco: 205 cells added, 1157 nets touched, 761 wires removed
    eco: 47 cells added, 218 nets touched, 128 wires removed

==========================  ============  ============
Figure                      eco-2         eco-3
==========================  ============  ============
ECO hold margin (ps)        2             5
Cells added, func / shift   61 / 9        205 / 47
Hold FF, router (ps)        +1.9          +4.7
Hold FF, sign-off (ps)      -1.7          +2.9
Setup SS, router (ps)       +18.4         +18.4
Setup SS, sign-off (ps)     +31.6         +31.6
==========================  ============  ============

The router's extraction is thus pessimistic for setup and optimistic for hold. The margin of
5 ps rests on this one comparison.

Slack is in ps, from the router's own extraction with the platform's rules and each mode and
corner timed in a session of its own, unless marked as sign-off's.
The scan input paths would be better repaired before routing, in a shift-mode session after the
functional repair of the clock tree stage. That was not tried.
