First synthesis
===============

The first synthesis of the complete top level ran at ``LANES = 16`` with the functional
constraints at the slow corner, LVT cells as the base and SLVT cells available for slack. Every
register is kept under its RTL name and polarity, and flops map only to ``DFFHQNx1`` to ``x3``,
which the flow swaps for their scan twins. The RTL was still changing between the runs below,
so the counts differ slightly from run to run.

Result
------

==========================  ===========  ===========
Figure                      synth-1      synth-2
==========================  ===========  ===========
Standard cells              59,140       59,436
Flops                       11,792       12,134
SRAM macros                 14           14
Standard-cell area (um2)    8,404        8,474
SLVT share of cells         24.1%        19.0%
Slack by the estimate (ps)  -1.0         +8.0
==========================  ===========  ===========

The cell count is 19% above the plan's estimate of about 50,000. Keeping every register adds to
it, since synthesis can then neither join nor drop registers that are equal or constant from
reset on.

Port paths
----------

In synth-1 the latest path ran from the output buffer's valid flop (``out_buffer.head_valid``)
through two gates to ``dn_valid``. It arrived at 140 ps and was required at 139 ps, a slack of
-1 ps. The excerpts are in ``tools/logs/synth-1.txt``.

The output has 550 ps of outside delay and 30 ps of uncertainty in a 1000 ps period, so about
420 ps should remain for the flop and two gates. Synthesis required the value at 139 ps because
its estimate counts port delays from the clock pin, so each output loses the estimated depth of
the clock tree (143 ps at this size) and each input gains it. The constraints count the port
budgets from the mean clock arrival at the registers, where the tree depth cancels. The
synthesis script therefore sets the tree latency of the estimate to zero, which times port paths
as the constraints do.

Both settings were run on one copy of the RTL to compare them.

=================================  ================  ================
Figure                             Tree at the pins  Tree at the regs
=================================  ================  ================
Standard cells                     59,335            59,436
Standard-cell area (um2)           8,448             8,474
Slack by the estimate (ps)         +2.5              +8.0
Slack of ``up_ready`` (ps)         +7.1              +84.6
Slack of ``dn_valid`` (ps)         +10.1             +60.3
=================================  ================  ================

On this copy the latest path lies in a checksum tree with either setting, but without it the
outputs leave synthesis with only a few ps to spare against a requirement that is one tree depth
too early. With the setting, inputs lose the time that the tree had lent them, which costs 0.3%
of area. synth-2 is the second column.

Lanes
-----

At ``LANES = 8`` the same copy of the RTL gave 57,316 cells, 4% fewer than at 16 lanes, since
the lane adders are a small part of the design. Eight lanes come nearer to 50,000 but take one
beat every two cycles, which misses the locked throughput goal of 1,000 downstream beats per
1,000 cycles. ``LANES`` therefore stays at 16.

Not checked
-----------

The ideal-clock reports (``timing.txt``) show up to -238 ps, because they leave the buffering of
high-fanout nets, such as the partial-sum select in the checksum accumulators (43 loads), to
the layout. The placed timing in the run table is the better guide. The SLVT share is counted
on the synthesized netlist only. Repair in later stages can raise it, and it is held to the 32%
limit only once the routed design exists.
