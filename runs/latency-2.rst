========================================================
latency-2: verdict latency traced, and its directed runs
========================================================

doc/interface.rst bounds the time from the transfer of a chunk's last beat on the port that
carries it (upstream for step 1 and later, DMA for a step-0 chunk) to the chunk's verdict event at
24 cycles. The released RTL (the locked ``rtl/`` with ``eco/counter_clear.patch``, the function
of release 1.2) misses it under back pressure, by up to 5 cycles over 300 seeds of
``+test=backpressure`` (runs/latency-1.rst). This record traces the worst of those seeds, gives
the runs that ``eco/verdict_latency_bench.patch`` adds, and shows them on the released RTL and on
``eco/verdict_latency.patch``. Every run here is Verilator 5.046 unless it names the four-state
simulator.

Seed 56 traced
==============

Seed 56 was run with the bench's ``+trace`` and with a probe, in a build of its own outside the
repository, that printed the sequencer's output buffer credit count, the lane admission, the
inputs' head and skid registers and the output buffer fill in each cycle from 955 to 990. The
failing chunk is 0x11, 32 beats at step 1 of a ring of four at position 2::

    [backpressure] cycle 958: dma chunk 9 beat 31
    [backpressure] cycle 960: up chunk 9 beat 31 id 11 last 1
    [backpressure] cycle 972: dn id 11 last 0
    [backpressure] cycle 973: dn id 11 last 0
    [backpressure] cycle 989: event CLEAN id 11 error 00
    ERROR [backpressure] cycle 989 (990000): chunk 11: verdict latency 29 cycles

=============  ================================================================================
Cycle          Seen at the ports and in the probe
=============  ================================================================================
958            Last local beat (31) transferred on the DMA port
959 to 971     ``dn_ready`` low
960            Last upstream beat (31) transferred. Beat 29 enters the lanes with the last free
               output buffer entry, and the credit count goes to 0.
961 to 973     Beats 30 and 31 wait in the upstream input register and one skid entry, with their
               local partners at the head of the local FIFO and no output buffer entry free
964            Output buffer full (head register and seven stored entries)
963, 964       Two local beats of the next chunk are still accepted on the DMA port
972, 973       ``dn_ready`` high, two beats leave downstream and their entries return
974            Beat 30 enters the lanes
975            Beat 31 enters the lanes, 15 cycles after its transfer instead of 1
978            The sum of beat 31 is written into the output buffer
988            Checker result of the chunk
989            CLEAN event, 29 cycles after the last upstream transfer
=============  ================================================================================

The last beat was accepted at the upstream port while the output buffer had no entry for it or
for beat 30 ahead of it. It waited 14 cycles in the skid buffer for ``dn_ready``, and nothing
else held it: no replay was queued and its local partner had been staged two cycles earlier.
From lane entry to the event it took the usual 14 cycles. This confirms, for this seed, the
mechanism that runs/latency-1.rst gave without a trace.

Runs added
==========

The patch adds three tests and chains each ahead of an existing run with ``+then=`` and
``+then_seed=``, so that design.json keeps twelve runs::

    +test=late_upstream +then=backpressure +then_seed=2
    +test=stall_last +then=inject +then_seed=3 +verilator+rand+reset+2 +verilator+seed+11
    +test=replay_queue +then=special +then_seed=4 +verilator+rand+reset+2 +verilator+seed+12

Each test checks that the unit does not hang (a deadline on every wait), that every
downstream beat is the expected sum of the expected pass and chunk with no two chunks
interleaved, that every clean chunk ends with CLEAN alone, and that every first pass meets the
24-cycle bound.

==================  ============================================================================
Test                Cases
==================  ============================================================================
``stall_last``      ``dn_ready`` held low from 0 to 12 beats before the last beat of a chunk
                    crosses its port, until the output buffer has had 12 cycles to fill and both
                    ready outputs have been low for 4 cycles (60 cycles at most), then released.
                    Chunks of 1, 17, 32 and 128 beats, on step 0 and on later steps, 104 cases.
``replay_queue``    A 128-beat chunk on step 1 with a lane error (RETRY, then REPLAY_CLEAN),
                    followed by chunks of 1, 17 or 128 beats whose upstream is on time or held
                    until the replay is clean. ``dn_ready`` is high, or held low from 0 to 12
                    beats before the flagged chunk's last beat until its retry and full inputs.
                    84 cases. A next chunk whose last beat crossed its port no later than the retry
                    event must be sent before the replay.
``late_upstream``   Ring of two. The upstream of a step-1 chunk, from its first or its last beat,
                    held 4, 12, 20 or 28 cycles after its last local beat, ahead of step-0 chunks
                    of 1, 2 and 4 beats. 24 cases.
==================  ============================================================================

The bench now measures the latency of every first pass, a step-0 chunk's under back pressure
included (its old exemption for a stall during the chunk is gone), and every run ends with
``FIGURE verdict_latency_cycles``, the largest over the run's tests. The RTL's assertions are off
until ``rst_n`` has been sampled low on five edges, because a random start left
``credit_bound``, ``replay_queue_bound`` and the checker's immediate assertion firing in the first
cycle (Verilator ``+verilator+rand+reset+2`` at seeds 8, 11 and 12, and the four-state simulator's
``--two-state=random`` at 1, 4, 5 and 11, on the released bench). A mutant of ``credit_bound``
that fails whenever the credits are all free still failed the run with the patch, at 12 ns in
Verilator and 10.5 ns in the four-state simulator, which is the first cycle after the reset.
``tests/bench/sweep.sh`` takes ``LANES`` (16 or 8) from the environment, builds its own binary
with a copy of the top level whose default lane count is changed, prints the number of seeds at
each largest latency and then runs the workload, ring and the three tests once, with
``+lanes=8`` setting their throughput goal to 500. A chained test's log was compared with its
own run for backpressure seed 2, inject seed 3 and special seed 4, and differs only in cycle
numbers. The twelve runs take 2.2 s together.

On the released RTL
===================

All three new runs fail on the released RTL. The nine others pass, and the three tests chained
behind the new ones pass within them.

=====================================  ========================================================
Case                                   Largest first-pass verdict latency, released RTL
=====================================  ========================================================
stall_last, 1 beat, later steps        15, passes
stall_last, 17, 32, 128, later steps   25 each, fail by 1 (9 chunks over the bound)
stall_last, 1 beat, step 0             17, passes
stall_last, 17, 32, 128, step 0        27 each, fail by 3 (12 chunks over the bound)
replay_queue, 1 beat, on time          161 for the next chunk, whose last beat was accepted 14
                                       cycles before the retry and sent after the 128-beat
                                       replay (the order check fails too), and 73 in two
                                       other stall positions
replay_queue, every case               73 for the flagged chunk's first pass in three stall
                                       positions each (18 chunks), as for seed 56
replay_queue, others, next chunk       15, passes
late_upstream, 1 beat                  20, 28, 36, 44 for holds of 4, 12, 20, 28 cycles
late_upstream, 2 beats                 20 to 45, fail from a 12-cycle hold
late_upstream, 4 beats                 17 for every hold, passes
=====================================  ========================================================

The three exposures beside the seed-56 mechanism are therefore seen as directed runs. A step-0
chunk whose last local beat is accepted into a full output buffer misses by 3 cycles. A one-beat
chunk whose last beat is accepted but not yet in the lanes waits behind a replay that starts
ahead of it. A step-0 chunk of one or two beats whose local beats follow those of a chunk with a
late upstream waits for that upstream. With four beats the latency stayed at 17 cycles, so that
size does not expose the last case on the released RTL. Its cause was not traced.

The back-pressure sweep on the released RTL now counts step-0 chunks under back pressure too:

===========  ============  ==============  ====================================================
``LANES``    Over 24       Largest         Seeds at each largest latency (cycles: seeds)
===========  ============  ==============  ====================================================
16           38 of 300     33 (seed 124)   17: 39, 18: 50, 19: 41, 20: 38, 21: 28, 22: 23,
                                           23: 30, 24: 13, 25: 17, 26: 10, 27: 4, 28: 3, 29: 2,
                                           30: 1, 33: 1
8            9 of 300      29 (seed 66)    20: 2, 21: 4, 22: 274, 23: 6, 24: 5, 25: 1, 26: 3,
                                           27: 2, 28: 2, 29: 1
===========  ============  ==============  ====================================================

At ``LANES`` 16 the first failing chunk is a step-0 chunk in 22 of the 38 seeds. The workload
gives 1000 beats per 1000 cycles with port latency 5 at ``LANES`` 16, and 500 with port latency 6
at ``LANES`` 8.

On the fix
==========

``eco/verdict_latency.patch`` changed three times while these runs were made. Each version was
applied after the counter clear patch and before the bench patch, and is named by the SHA-1 of
the file. The last one, d81149b, differs from a292fe5 only in the step-0 term of
``head_chunk_taken`` and gave the same results.

=====================================  ===================================  ===================
Run                                    a292fe5 and d81149b                  5ff9aae
=====================================  ===================================  ===================
Twelve runs, Verilator                 12 pass, largest latency 17          10 pass, workload
                                                                            999 and ring 989
                                                                            beats per 1000
                                                                            cycles
Twelve runs, four-state simulator      12 pass                              not run
Sweep, ``LANES`` 16, 300 seeds         all pass, every seed 17              all pass, every
                                                                            seed 17
Sweep, ``LANES`` 8, 300 seeds          all pass, every seed 19              all pass, every
                                                                            seed 19
Three tests, ``LANES`` 16 and 8        pass, 17 and 19                      pass, 17 and 19
Workload and ring, ``LANES`` 16        1000 and 1000, port latency 5        999 and 989
Workload and ring, ``LANES`` 8         499 and 496, goal 500, fail          not run
=====================================  ===================================  ===================

The current fix meets the bound in every run at both lane counts and keeps the rate at
``LANES`` 16, but it loses throughput at ``LANES`` 8, where the released RTL gives 500 and 501::

    LANES=8 bash tests/bench/sweep.sh 300
    FAIL workload: beats_per_kilocycle 499, port_latency_cycles 6, verdict_latency_cycles 19; ERROR [workload] cycle 3572 (3572000): 499 downstream beats per 1000 cycles, goal 500
    FAIL ring: verdict_latency_cycles 19; ERROR [ring] cycle 958 (959000): 32-beat chunks: 496 beats per 1000 cycles, expected 500

From the figures, the ring's six 32-beat chunks take 387 cycles where the released RTL takes
383, and the workload's nine 128-beat chunks take between 1 and 4 cycles more. These runs exist
only in the sweep, because the sign-off runs are built at ``LANES`` 16, so sign-off would not see
this loss.

Mutants
=======

``eco/mutate_verdict_latency.sh`` runs the twelve design.json runs on each of 34 single edits of
the fix. With the bench as first added, 26 were killed. Eight survived: ``hold_never``,
``replay_without_hold``, ``admit_without_hold``, ``head_taken_origin_inverted`` and
``taken_queued_chunk`` in the replay order, ``up_single_one_short`` and ``last_idle_no_single`` in the
one-beat upstream entry check, and ``dma_fire_plain_never`` in the step-0 look-ahead. The bench patch
now extends two of the new tests, and design.json still has twelve runs.

==================  ============================================================================
Test                Cases added
==================  ============================================================================
``replay_queue``    A 32-beat chunk on step 1 or 3 with a lane error, followed by a chunk of 1, 2,
                    4 or 17 beats on step 2 or step 0. The next chunk's beats are held and then
                    sent back to back so that its last beat is due on its port from 8 cycles
                    before to 4 cycles after the RETRY event (15 cycles after the flagged chunk's
                    last upstream beat, measured in a first case). ``dn_ready`` is high, or low for
                    the 8 cycles that end 2 cycles before the last beat is due. 208 cases.
``stall_last``      Streams of 24 short chunks with ``dn_ready`` low for 30 cycles from each of 16
                    start cycles. One-beat chunks on a ring of four, with the upstream on time or
                    each chunk's first upstream beat 3 cycles late. Step-0 chunks of 2 and 3 beats
                    on a ring of two, whose last two local beats follow a DMA gap of 2 or 4 cycles.
                    96 streams.
==================  ============================================================================

Every case keeps the checks of the three tests (deadlines, order, clean chunks and the 24-cycle
bound on every first pass), and the sweep also checks that a next chunk whose last beat crossed its
port no later than the retry is sent ahead of the replay. The twelve runs pass on the fix, in
Verilator in 2.8 s together and in the four-state simulator.

With the 1, 2 and 4-beat chunks the last beat crossed its port in each of the 7 or 8 cycles before
the RETRY event, and otherwise after the replay. A 17-beat chunk cannot finish before the retry,
because its upstream follows the flagged chunk's, so its last beat crossed 2 to 13 cycles after it.

============================  ====================  ==========================================
Mutant                        Bench as first added  Extended bench
============================  ====================  ==========================================
hold_never                    survived              killed, replay_queue (latency 50 cycles)
admit_without_hold            survived              killed, replay_queue (hang)
head_taken_origin_inverted    survived              killed, replay_queue (step 0, latency 52)
replay_without_hold           survived              survived
taken_queued_chunk            survived              survived, equivalent
up_single_one_short           survived              survived
last_idle_no_single           survived              survived
dma_fire_plain_never          survived              survived
All 34                        26 killed             29 killed
============================  ====================  ==========================================

``taken_queued_chunk`` drops ``up_queue_count == 0`` from ``up_chunks_taken``. This cannot be seen at
the ports, because the upstream queue is never occupied while the upstream context is closed. In a
cycle with the context closed no beat fires, because ``up_ready`` was registered from
``valid_if_fire``, which is low after a last beat with nothing offered. A queued chunk makes
``up_offer_valid`` high, so ``take_if_idle`` takes it in that cycle and the context is open in the
next. A chunk that opens with the queue empty is offered in its opening cycle and taken at once
without being stored. The context closes only on a last beat with no offer, which leaves the queue
empty. Both registers are cleared by the same core reset, so from reset the state with the
context closed and the queue occupied is unreachable. A probe in a copy outside the repository
printed no such cycle in replay_queue, stall_last, late_upstream, backpressure and inject.

``replay_without_hold`` was not killed and was not shown to be equivalent. The same probe printed
the cycles in which the fix holds a replay that could otherwise start. There were two in
replay_queue, both with a one-beat upstream chunk whose beat entered the lanes in the same cycle,
so the replay still followed it. A held chunk of two beats or more was never seen in that state,
because its first beat entered the lanes, which blocks the replay anyway, before the ports were
quiet. The short-chunk streams of ``stall_last`` killed none of the three entry check mutants.
These probably need the credit count at an exact value in the cycle the beat is taken, which the
bench cannot see or steer from the ports. Their cases were not traced.

The mutant runs were made with::

    MUTANT_DIR=/var/cache/kelvin-aru/tb4/mutants JOBS=4 MUTANTS="hold_never ..." bash eco/mutate_verdict_latency.sh /var/cache/kelvin-aru/tb4
    MUTANT_DIR=/var/cache/kelvin-aru/tb4/mutants_all JOBS=4 bash eco/mutate_verdict_latency.sh /var/cache/kelvin-aru/tb4

    unmutated copy: passed 12 runs
    29 of 34 mutants killed

The new cases were run at their default seeds only. The sweeps of ``tests/bench/sweep.sh``, the
sign-off command and the gate-level runs were not run on the extended bench.

Not run
=======

The sign-off command, coverage, mutants and gate-level runs were not run on the patched bench,
and neither sweep was run on a netlist. The three new tests were run at their default seed only.
The bench can only see ports, so whether a case put the last beat into the input while the
output buffer was full is inferred from the latency and the order, not observed.
