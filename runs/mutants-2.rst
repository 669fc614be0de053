=====================================================
mutants-2: the latency fix's survivors at unit level
=====================================================

``make eco3-mutants`` builds 34 mutants of ``eco/verdict_latency.patch`` in the patched copy
(``build/eco3/src``). Before this record it ran only the twelve top-level runs of the copy's
design.json on each, and 29 were killed. The five survivors were listed in
``eco/mutant_survivors.tsv``, one as equivalent on an argument and four as open. Each needs a
state that no top-level run reaches, so this record adds a testbench at the sequencer, in which
the ports, the output side and the verdicts are driven cycle by cycle, and an equivalence proof
for a mutant that no input of the unit can tell from the original. Every simulation is
Verilator 5.046, and every proof Yosys 0.69 with ``read_slang`` and sby with ``abc pdr``.

Admission testbench
===================

``eco/unit/admission_tb.sv`` holds the patched ``aru_sequencer`` with the real
``aru_up_input`` and ``aru_dma_input`` around it, wired as in ``kelvin_aru.sv``, so every
sequence it applies is one that the input ports can produce. The testbench drives the DMA and
upstream ports, ``dn_ready`` through a model of the lanes (3 cycles, 4 at ``LANES`` 8) and the
8-entry output buffer that returns ``left_valid`` and ``out_pop``, and the verdicts of each pass.
``eco/unit/run.sh SOURCE_ROOT`` builds and runs it and prints one PASS or FAIL line per test.
The checks come from doc/interface.rst:

* Chunks enter the lanes in order, beat by beat, and no replay beat enters inside a chunk.
* At most 8 beats are between lane entry and the output port.
* A chunk's last beat enters the lanes within 6 cycles of its transfer on the port that carries
  the chunk (5 at ``LANES`` 8), whatever ``dn_ready`` does. This is what the 24-cycle verdict
  bound leaves after 14 (15) cycles from lane entry to the event and 4 in the event queue.
* A replay starts only after every chunk whose last beat has been accepted has entered the
  lanes. A lane beat in the cycle of the replay start counts as late.
* Every chunk and replay goes through before a time-out.

=======================  =========================================================================
Test                     Sequences
=======================  =========================================================================
full_rate                rings of 1 to 3 steps, chunks of 1 to 7 beats, every port at full rate
single_into_closed       a step-0 chunk of 1 to 10 beats, then a one-beat upstream chunk, with
                         ``dn_ready`` low for 60 cycles from cycle 0 to 12 and the upstream port
                         started at cycle 0 to 8
single_behind_final      a one-beat step-2 chunk offered behind the final beat of a step-1 chunk
                         of 2 to 8 beats, with the upstream port started late and ``dn_ready`` low
                         around the final beat
last_behind_gap          step-0 chunks of 3 to 14 beats with a one-cycle gap on the DMA port at
                         every position and ``dn_ready`` low from cycle 0 to 8
replay_beside_hold       a chunk retried 13 to 15 cycles after its last lane beat while the next
                         chunk (1 to 5, 9 or 12 beats, step 0 or 1) arrives, delayed by 0 to 24
                         cycles, with ``dn_ready`` low for 12 cycles at 8 offsets
replay_early_verdict     the same with the retry 1 to 12 cycles after the last lane beat, sooner
                         than the checker can send it
=======================  =========================================================================

Each check was seen to fail on an edited copy of the sequencer, outside the repository: the
entry count and the RTL's ``credit_bound`` assertion with the credit term taken out of the
admission, the lane order with ``lane_beat`` tied to 0, the replay inside a chunk with
``~midchunk`` taken out of the replay start, and the other checks on the mutants below. A run
that stops on an RTL assertion prints a FAIL line of its own.

Each test also counts the cycles in which the state that its mutant needs is reached. On the
unmutated copy at ``LANES`` 16 all six pass::

    PASS full_rate
    PASS single_into_closed
      single_into_closed state reached in 105 cycles
    PASS single_behind_final
      single_behind_final state reached in 91 cycles
    PASS last_behind_gap
      last_behind_gap state reached in 189 cycles
    PASS replay_beside_hold
      replay_beside_hold state reached in 48 cycles
    PASS replay_early_verdict
    6 passed, 0 failed

At ``LANES`` 8 (``UNIT_LANES=8``) four pass and two fail on the unmutated copy, as given under
Misses below.

Mutants killed
==============

``eco/mutate_verdict_latency.sh`` now runs the testbench at ``LANES`` 16 on the unmutated copy
and on every mutant, beside the top-level runs, and a mutant that fails a test counts as killed.

=======================  =====================  ============================================================
Mutant                   Killed by              Failure on the mutant
=======================  =====================  ============================================================
last_idle_no_single      single_into_closed     A one-beat upstream chunk's beat is taken into a closed
                                                context with no output entry free, and waits about 50
                                                cycles for ``dn_ready`` before entering the lanes.
dma_fire_plain_never     last_behind_gap        A step-0 chunk's last beat is taken one cycle after a gap
                                                on the DMA port with too few entries, and waits about 50
                                                cycles.
replay_without_hold      replay_beside_hold     The replay starts in the cycle in which a one-beat upstream
                                                chunk, whose beat was taken the cycle before, enters the
                                                lanes.
=======================  =====================  ============================================================

The ``replay_without_hold`` kill rests on the cycle of the replay start alone. The replay's
first beat still reaches the lanes three cycles after the held chunk, so the downstream order
is kept. No sequence was found in which the held chunk waits behind the replay, since the
entries reserved at its last beat keep the credit count above 0 until it is admitted.

Equivalence proof
=================

``eco/prove_mutants.sh SOURCE_ROOT MUTANT_ROOT NAME...`` builds, for each lane count, a miter of
the original and the mutant, each the sequencer with its upstream input
(``eco/unit/admission_pair.sv``, wired as in ``kelvin_aru.sv``), and proves with ``abc pdr``
that every output is equal in every cycle. ``eco/unit/pair_init.py`` adds the start conditions.
An undecided or failed proof fails the script. The proof assumes:

* ``LANES`` 16 or 8, ``CREDITS`` 8 and ``PARITY_WINDOW`` 8, as in ``kelvin_aru``.
* Both copies start from the same state, which is otherwise arbitrary, and ``rst`` is 1 in the
  first cycle. Outputs are compared from the second cycle on, and ``rst`` is free after it.
* ``test_mode`` and ``scan_en`` are 0.
* The upstream data path is left out: ``up_data`` is 0 and the clock gates pass the clock
  (``eco/unit/formal_clock_gate.sv``), since those registers hold data only and ``head_data`` is
  not compared.
* Every other input is free, the DMA side, the output buffer returns and the verdicts included.
  No input constraint is used.

``taken_queued_chunk`` is proved equivalent at both lane counts, in about 40 seconds each. The
same script on ``taken_open_context``, which the top-level runs kill, ends in a counterexample
at step 3 and exits 1::

    taken_queued_chunk           LANES=16  equivalent
    taken_queued_chunk           LANES=8   equivalent
    taken_open_context           LANES=16  different (at step 3)

A survivor whose reason in ``eco/mutant_survivors.tsv`` starts with ``proved`` is proved again
by ``make eco3-mutants``, and the target fails if the proof does not hold. Both failure paths
were run with a survivor list of two wrong entries, ``up_single_one_short`` marked as proved and
``replay_without_hold`` as open, and the script exited 1::

    replay_without_hold   killed (unit LANES=16:replay_beside_hold LANES=16:replay_early_verdict),
                          but listed as a survivor in build/survivors-demo.tsv
    up_single_one_short   LANES=16  different (at step 9)
    a survivor listed as proved is not proved equivalent

Still open
==========

``up_single_one_short`` is neither killed nor proved. ``single_behind_final`` reaches its state
in 91 cycles at ``LANES`` 16: the credit count is 4 as a final upstream beat is transferred with
a one-beat chunk offered behind it, and the mutant raises ``up_ready`` a cycle earlier than the
original. The upstream input then holds at most two beats ahead of the new beat's partner,
because its ready needs fewer than two places taken, so the beat still has its entries and no
check fails. The original's bound is one stricter than the entry rule needs in this case. The
state was not reached at ``LANES`` 8. Since ``up_ready`` differs, the mutant is not equivalent
and cannot be proved. The pair proof on it ends in a counterexample at step 9, with the DMA side
free.

Misses
======

At ``LANES`` 8 the unmutated copy fails ``replay_beside_hold`` and ``replay_early_verdict``. A
step-0 chunk of three beats whose replay request arrives while its beats are staged is held until
the cycle after its last beat is staged, and its last beat enters the lanes 6 cycles after its
transfer, against the 5 that the verdict bound leaves::

    cycle 23: chunk 1 last beat taken at cycle 17 enters the lanes at cycle 23, limit 5
    (ring 1, sizes 1 3 1, retried 0, verdict delay 13, ...)

With a full event queue this gives 25 cycles against the bound of 24. The top-level sweep at
``LANES`` 8 has not shown it. The testbench also prints the longest transfer to lane entry: at
``LANES`` 16 the step-0 last beat takes 4 cycles in the replay tests, and at ``LANES`` 8 it takes
5 cycles at full rate, against the 3 and 4 that the term table in doc/interface.rst then gave;
the table now gives the measured terms and the miss. The mutant target runs the testbench at
``LANES`` 16 only (``MUTANT_UNIT_LANES``). ``make eco3-bench`` runs it at both lane counts with
the two failures listed in ``eco/unit/misses.tsv``: the run fails if another test fails or a
listed one passes, which a list with one of the two entries showed (``4 passed, 2 failed``,
exit 1).

Counts
======

=========================  ======  =========
Mutants                    Before  After
=========================  ======  =========
Killed                     29      32
Proved equivalent          0       1
Listed as equivalent       1       0
Open                       4       1
=========================  ======  =========
