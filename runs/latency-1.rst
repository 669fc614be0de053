==========================================================
latency-1: verdict latency under back pressure, 300 seeds
==========================================================

The four-state runs of the revision's patched benches failed ``+test=backpressure`` at seeds 1
and 2 with a verdict latency of 26 cycles, over the 24-cycle bound. The patch adds one process to
the testbench, which moves the simulator's random streams, so those seeds drive other
back-pressure patterns than on the released bench. The same test on the released RTL and bench
(the locked sources, as in releases 1.1 to 1.5) fails in Verilator at seed 26::

    ERROR [backpressure] cycle 713 (714000): chunk 09: verdict latency 25 cycles

``make backpressure-sweep`` runs the test at seeds 1 to 300 in Verilator on the released sources:

=====================  =========================================================
Figure                 Value
=====================  =========================================================
Seeds over 24 cycles   17 of 300 (26, 56, 62, 75, 83, 119, 134, 157, 166, 170,
                       213, 226, 231, 235, 269, 282, 290)
Largest latency        29 cycles (seed 56)
Seeds of design.json   1 and 2 pass (19 cycles at most)
=====================  =========================================================

The latency counts from the chunk's last upstream transfer. A beat accepted upstream can wait in
the skid buffer for an output buffer entry while ``dn_ready`` is low, and that wait adds to the
latency, so it depends on the back-pressure pattern (doc/interface.rst, Latency). No waveform of
a failing seed was read, so this cause is the documented mechanism and not a traced one. The
claim that the bound holds whatever ``dn_ready`` does was wrong; doc/interface.rst now says that
it holds with ``dn_ready`` high and, under back pressure, from the downstream transfer of the last
beat. The RTL is locked, so no release changes it, and the requirement's 24-cycle bound stays
open for back pressure. The two four-state runs stay in the revision's benches as listed misses
(``eco/bench_misses.tsv``); the bench target fails if either passes.
