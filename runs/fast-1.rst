===================================================
fast-1 and signoff-18: the first layout of the grade
===================================================

The first layout of the 1.1 GHz grade (``make fast-synth fast-place fast`` on 6 threads in the
development build, ``build/fast/``): the 1.2 patched sources synthesized at a period of 909 ps
and laid out by the 1.1 stage scripts unchanged, with ``CLK_PERIOD_PS`` = 909 and no grade
settings. It decided that the grade needs no new floorplan, macro places, grid or flavour
policy, and found one fault of the flow.

Synthesis (``build/fast/synth/counts.txt``) against the resynthesis of the same sources at
1000 ps (``make eco1-synth``):

=====================  ==========  ==========
Figure                 1000 ps     909 ps
=====================  ==========  ==========
cells                  59,352      61,478
SLVT share             19.4%       27.1%
cell area              8,464.8     8,670.9 um2
layout estimate slack  +7.3 ps     +18.4 ps
=====================  ==========  ==========

The layout, in the flow's own timer (SS setup, FF hold, ps):

==============  =========  ===========  =====================================================
Stage           Setup      Hold         Notes
==============  =========  ===========  =====================================================
detailed place  +22.7      +15.0 (SS)   54% utilization, SLVT 17.6% after placement repair
clock tree      +2.8       +5.2         insertion 269.9 ps, skew 51.8 ps before routing
global route    +14.4      +5.5         0 edges over real capacity (12 over the adjusted)
ECO             +31.9      +9.1         0 router violations; shift +737.1 ps
==============  =========  ===========  =====================================================

The whole sign-off run on it, signoff-18 (``signoff run signoff/kelvin_aru_fast.toml -j 7``,
22.5 minutes, 12.9 GB at most)::

    SIGNOFF FAIL kelvin_aru_fast (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Every check passed but ``record``, which had no row of the grade in ``runs/signoff.csv`` yet.
Its figures: period 0.909 ns, setup +32.5 ps, hold +9.1 ps, power 105.16 mW (leakage 3.23 mW),
static IR drop 2.337% (14.73 mV), against 105.8 mW and 2.29 to 2.34% in the plan's estimate.
The SRAM views drew 43.29 mW of it and the cells 25.87 mW (``power/instances.tsv``), the
specification's per-macro figures the other 36.00 mW.

The project's checks found one fault: ``port-cells`` failed, since the tree builder had put
``clk``'s root buffer ``clkbuf_0_clk`` at (9.612, 9.180) um, 15.76 um from its pin, where release
1.1 has it 2.1 um away. The flow took the builder's placement of the clock roots as given. The
clock tree stage now moves a root that lands beyond the 10 um bound to the free site nearest its
pin (``place_clock_roots`` in ``flow/port_cells.tcl``); a root within the bound stays, so the
1.1 layout rebuilt byte for byte with the change (both roots within the bound: 2.1 and 4.4 um).
The other checks that ran on fast-1: SLVT 16.44% (11,153 of 67,855), clock insertion 258.4 ps
and skew 53.1 ps at SS on the routed extraction, scan order, X check and scan shift through the
16 chains passed.
