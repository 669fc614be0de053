================================================================
inject-1: the inject test at seed 19, traced to the bench's draw
================================================================

``+test=inject`` and ``+test=special`` were run at seeds 1 to 300 in Verilator 5.046 with
``tests/bench/seed_sweep.sh`` on the released RTL (the work tree), on the latency copy of
release 1.7 (``make eco3-source``) and on the copies that the other products of release 1.7 run,
release 1.2's copy (the 1.1 GHz grade and the compact derivative) and the compact revision of
release 1.6. One seed fails, and it fails in every copy with the same figures::

    FAIL seed 19: cycle 482 (482000): injected error 1.476540e+00 is not above twice the tolerance 7.060375e+03

=================================  =====================  =====================
Bench and RTL                      ``+test=inject``       ``+test=special``
=================================  =====================  =====================
Released RTL                       seed 19 fails          none fail
Release 1.2 copy                   seed 19 fails          none fail
Compact revision 1.6 copy          seed 19 fails          none fail
Latency copy, bench patch before   seed 19 fails          none fail
Latency copy, bench patch after    none fail              none fail
=================================  =====================  =====================

The four-state simulator draws other data from the same seed and passes both tests at seeds 1 to
300 on the released RTL and on the latency copy.

Trace of seed 19
================

The failing chunk is 0x00, the first of the run: step 0 of a ring of two, 32 beats of gradient
data, ``RETRY_LIMIT`` 1. Its upstream is -0.0, so each sum equals its local element. The bench
chose beat 11 for a lane error and took the bit from ``pick_sum_flip``, which looks for the
exponent bit whose flip raises an element of the sum most. Every sum of beat 11 lies below 0.5
(largest exponent 125), while the chunk's other beats reach exponent 140. The function tries only
exponent bits 0 to 6, so no element of this beat can be raised past exponent 127. It chose bit
123, which is bit 11 of element 7 (exponent bit 4), and that flip turns -2.25e-5 into -1.48.

A build outside the repository printed the lane sum at the injection, the reference verdict, and
the checker's difference, tolerance and compare at its result::

    TRACE ref chunk 00 pass 1: C_up 00000000000 C_loc 21190f3be29 C_out 21190f24429 D 602bd000000 TOL_in 206e7e2 TOL 20bdca3 flagged 0 unchecked 0
    TRACE   element  7: clean b7bd (e 111) -2.253056e-05  bad bfbd -1.476562e+00
    TRACE lane inject cycle 500 beat 11 bit 123: lane sum ...b7bd..., out_data ...bfbd...
    TRACE design verdict cycle 529 slot 0: D 602bd000000 TOL 20bdca3 exceeds 0 nan 0
    ERROR [inject] cycle 531 (532000): chunk 00 pass 1: injected error is within the tolerance
    ERROR [inject] cycle 535 (536000): chunk 00 events: CLEAN, expected: RETRY REPLAY_CLEAN

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Chunk, beat, element                0x00, beat 11, element 7 (weight 8)
Injected bit                        123 (element bit 11, exponent bit 4)
Sum before and after the flip       0xB7BD (-2.2531e-5), 0xBFBD (-1.4766)
Error ``|delta|``                   1.4765
``TOL`` (0x20BDCA3)                 7060.375
Twice ``TOL``                       14120.75
``D``, reference and design         0x602BD000000 (-11.8125) in both
Verdict, reference                  not flagged
Verdict, design                     CLEAN
==================================  ==========================================

The design and the reference give the same ``D`` and ``TOL`` bit for bit. The error is 4780 times
below ``TOL``, so by the detection rule of doc/checksum.rst no flag is required, and CLEAN is the
specified verdict. The bench's own check of its draw reports the same thing at cycle 482. The
cause is the bench's draw of the error, not the design or the reference arithmetic. The weak draw
needs every sum of the chosen beat to lie below 1.0 and the chunk's tolerance to be above the
raised value. Over 300 seeds the bench checks 3600 drawn errors, and this is the only one below
15.4 times the tolerance.

Fix in the latency copy
=======================

``eco/verdict_latency_bench.patch`` now also lets ``pick_sum_flip`` in ``tb/aru_ref_pkg.sv`` try
exponent bit 7. A flip of the top exponent bit multiplies an element below 1.0 by 2^128, and on
the gradient data of the test that puts it far above every other term of the chunk. Over 300 seeds
the smallest drawn error is then 15.4 times ``TOL``. The released ``tb/`` is unchanged. The failing run before the fix and the passing run after it, in
the latency copy (``cd build/eco3/src && build/bench/obj/kelvin_aru_tb +test=inject +seed=19
+period_ns=1``)::

    before: [inject] cycle 482: chunk 00 pass 1 beat 11 bit 123: element 7 error 1.476540e+00 against tolerance 7.060375e+03 (0.0 times)
            [inject] 4 errors
            BENCH FAIL
    after:  [inject] cycle 482: chunk 00 pass 1 beat 11 bit 222: element 13 error 9.969210e+37 against tolerance 5.524117e+36 (18.0 times)
            BENCH PASS

==================================  ============================  ============================
Seed 19, chunk 0x00, beat 11        Before                        After
==================================  ============================  ============================
Injected bit                        123, element 7, exp. bit 4    222, element 13, exp. bit 7
Sum before and after the flip       0xB7BD to 0xBFBD              0x3E96 to 0x7E96
Error                               1.4765                        9.969e37
``TOL``                             7060.375                      5.524e36
Error over ``TOL``                  0.0002                        18.0
Reference                           not flagged                   flagged
Design                              CLEAN (``D`` -11.8125)        RETRY, then REPLAY_CLEAN
Run                                 BENCH FAIL, 4 errors          BENCH PASS
==================================  ============================  ============================

With the fix the latency copy passes ``+test=inject`` and ``+test=special`` at seeds 1 to 300,
and ``+test=apb``, which also draws a flip, at seeds 1 to 300. Its twelve design.json runs pass in
Verilator and in the four-state simulator, and ``make eco3-sweep`` gives 300 seeds at 17 cycles
and the five single runs passing. ``make eco3-mutants`` kills 29 of 34 mutants, and the run
that kills each mutant is the same as with the patch before the fix. The five listed survivors
stay.

Listed misses
=============

The released benches keep the weak draw, so seed 19 of ``+test=inject`` is listed in
``tests/bench/seed_misses.tsv``. The copies of releases 1.2 and 1.6 take that list with the
released bench, and their sweeps print the seed as a listed miss. The latency copy reads
``eco/verdict_latency_seed_misses.tsv``, which lists no seed. Run against the released list, the
latency copy's sweep fails because the listed seed passes, and the released sweep without a list
fails on seed 19, so both checks of the list were seen to fail.

Not checked
===========

Seeds above 300 were not run. The copies of releases 1.2 and 1.6 were swept in Verilator only.
The fix changes every draw of ``pick_sum_flip`` in the latency copy, the ``stall_last`` and
``replay_queue`` tests included, and those runs still pass.
