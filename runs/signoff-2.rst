signoff-2: whole sign-off on the first release build
====================================================

The second whole run judged the release build (``make gds final-timing`` into ``build/``) with
the net names fixed. The netlist checks now ran, and equiv, rtl, crossings, power and ir
passed. The static drop at the workload's power was within the limit of 2.4% on both rails::

    PASS  ir           2 of 2 items passed, 1883 s
    VDD  Worstcase IR drop: 1.38e-02 V   Percentage drop  : 2.20 %
    VSS  Worstcase IR drop: 1.12e-02 V   Percentage drop  : 1.78 %

Three checks failed:

* structure: apb_pwdata[31:23] are read by no register field. They are now listed under
  ``[[allow]]`` with that reason.
* electrical: ``port_buffers`` found dma_valid driving an AND gate directly. Timing repair in
  global placement had replaced its port buffer with a rebuffer and later removed it. The nets
  between ports and their buffers are now kept from repair.
* gatesim: both inject runs failed on the synthesized and final netlists. The testbench had
  gained a directed test of the ring model's counterexample during the run, and that test
  found a fault in this RTL (a retried chunk released its hold on newer chunks at a clean
  replay verdict that a later parity error overturned). The sequencer fix followed.

The fixes need a new netlist and layout, so the run's slack and clock figures describe the
layout before them. The run stopped before clocks, constrained, exceptions, goals and record
had printed.
