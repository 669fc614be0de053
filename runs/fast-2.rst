=====================================================
fast-2 and signoff-19: the grade with its clock roots
=====================================================

fast-2 is fast-1 (runs/fast-1.rst) built again with the clock tree stage's new rule for the
clock roots, the only change: the tree builder again put ``clkbuf_0_clk`` 15.76 um from its pin,
and the stage moved it to 2.12 um (``pclk``'s root stayed at 4.58 um). Every stage after the tree
changed with it. The layout, in the flow's own timer (SS setup, FF hold, ps):

==============  =========  ===========  =====================================================
Stage           Setup      Hold         Notes
==============  =========  ===========  =====================================================
detailed place  +22.7      +15.0 (SS)   as fast-1; 16,388 um2, 54%
clock tree      -5.3       +5.2         TNS -15.5 ps; insertion 266.2 ps, skew 51.8 ps
global route    +11.2      +5.7         0 edges over real capacity; 16,674 um2
ECO             +19.2      +9.1         44 cells added in func, 4 in shift; 0 router
                                        violations; shift +735.7 ps
==============  =========  ===========  =====================================================

The whole sign-off run with ``--record`` (``make fast-signoff SIGNOFF_FLAGS=--record``,
signoff-19), which wrote the grade's rows of ``runs/signoff.csv``::

    SIGNOFF PASS kelvin_aru_fast: 30 passed; not applicable: antenna, levels, faults, record

Figures: period 0.909 ns, setup +20.9 ps at func SS (worst path in the accumulation loop of the
local tolerance accumulator, with the capture clock 31 ps earlier than the launch clock), hold
+9.1 ps at FF, shift +735.8 ps, workload power 104.76 mW at SS (internal 57.17, switching 8.52,
leakage 3.07; SRAMs 79.29 of it, estimate), static IR drop 2.334% (14.70 mV, estimate), clock
latency 239.9 ps, frozen: ports, pins, pin order, outline and M8/V8/M9 kept against the 1.2
layout. The setup slack is 11.6 ps under fast-1's: the tree differs from the root down, and the
flow's repair stops once every endpoint is met.
