==========================
Kelvin-ARU top-level bench
==========================

The top-level testbench ``kelvin_aru_tb`` (tb/kelvin_aru_tb.sv) holds one
``kelvin_aru`` at its default ``LANES`` of 16 and reaches it only through its
ports. It drives the upstream, DMA and APB ports, plays the downstream link,
and checks every output against its own reference (tb/aru_ref_pkg.sv). The
reference is written from the interface and checksum specifications
(doc/interface.rst and doc/checksum.rst), not from the RTL. Its adder, tree,
ext, tolerance and chunk functions were compared once with every vector in
tests/cases/ and gave the same bits. The bench does not repeat that
comparison.

Running the bench
=================

You build and run every run with::

   tests/bench/run.sh

The script builds with Verilator into build/bench/, prints one line for each
run with its time and any FIGURE lines, and ends with ``N passed, M failed``.
It exits with a failure when any run fails. To repeat one run, call the binary
with the run's plusargs and the clock period::

   build/bench/obj/kelvin_aru_tb +test=inject +seed=3 +period_ns=1

Add ``+trace`` to print every transfer and event. A run passes when its last
line is ``BENCH PASS``. Each run has a watchdog, and every run prints its
progress as it goes. All twelve runs take about 2 s together in Verilator,
and the build takes one to two minutes.

What is checked
===============

These checks run in every run, except where a run is named.

* Each downstream beat equals the bench's own lane sum bit for bit, with
  ``dn_chunk`` the expected id and ``dn_last`` on beat ``CHUNK_SIZE`` - 1.
  First passes leave in the order in which the DMA opened their chunks.
  A replay may start only after its retry event, and replays follow the
  order of their retry events.
* The bench computes ``C_up``, ``C_loc``, ``C_out``, ``D`` and ``TOL`` of
  every pass as the checksum specification gives them, and predicts each
  verdict code from them, from ``RETRY_LIMIT`` and from the parity timing
  rule. The event code, ``evt_chunk`` and ``evt_error`` must match. A pass
  with correct sums that the reference flags, or an injected error that it
  does not flag, fails the run as a fault of the test.
* Each verdict gives the expected content of its signature entry, and every
  entry that a run reads back must match in all the words it reads.
  ``+test=special`` reads all four words of every entry it writes.
* The first beat of a chunk must not be accepted while ``CTRL.ENABLE`` is 0,
  while ``STATUS.HALTED`` is set, while another chunk waits for its replay,
  or while both slots are held. An upstream beat must not be accepted before
  the local beat of the same number.
* The counters must equal the bench's own tallies of events, flags, opened
  chunks and bad beats.
* Port latency is at most 8 cycles in ``+test=workload`` and in the 32-beat
  chunks of ``+test=ring``, where ``dn_ready`` stays high. Verdict
  latency is at most 24 cycles from the last upstream beat, and for a step-0
  chunk from its last local beat when ``dn_ready`` stayed high. Every verdict
  follows the last beat of its pass within 10 cycles, and a parity event
  follows its bad beat within 8.
* From the fourth clk edge that samples ``rst_n`` low until three edges after
  it rises, ``up_ready``, ``dma_ready``, ``dn_valid`` and ``evt_valid`` are 0.
  The same holds for ``apb_pready`` around ``presetn`` on ``pclk``.
* An APB access has at most 8 wait states outside the resets.
  ``scan_out`` stays 0, and no stream control output is ever unknown.
* An access held over the end of an APB reset in ``+test=reset_apb`` and
  ``+test=reset_both`` must complete, counted from the fall of the
  synchronized reset, within one ``pclk`` cycle of the time that an access
  to an idle slave takes from its setup phase.

The stimulus changes on falling edges only. A process that Verilator resumes
on a rising edge commits its writes before the design's flops sample them,
so a driver that changed inputs there would race the design.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Run
     - What it adds
     - Findings and cases
   * - ``+test=workload``
     - Ten 128-beat chunks of random BF16 data at a ring of 8, every stream
       at full rate. Prints ``beats_per_kilocycle`` (whole chunks after the
       first), ``port_latency_cycles`` and ``verdict_latency_cycles``, and
       fails below 1000 beats per 1000 cycles.
     - R1
   * - ``+test=backpressure +seed=1``, ``+seed=2``
     - Random ``dn_ready`` and random gaps on both inputs, chunks of 1, 17,
       32 and 128 beats, ``CHUNK_SIZE`` changed between groups.
     - R9
   * - ``+test=ring``
     - 32-beat chunks at full rate at a ring of 3, order and framing errors,
       an order error on a first beat in the cycle of the previous verdict,
       ``CHUNK_SIZE``, ``RING_SIZE`` and ``RING_POS`` written in mid-chunk,
       130 two-beat chunks with signature entries read back across the
       wrap of the count, a one-beat chunk straight behind a 128-beat chunk
       (twice, so that the pair falls in both slot orders), and local beats
       staged into the next chunk while the upstream is held near the end of
       the chunk before it, with no local data after that next chunk.
     - R1, R2, R5, R8
   * - ``+test=inject``, ``+seed=3``
     - Lane error at ``RETRY_LIMIT`` 1, failure, halt and restart at 0,
       staging and lane errors at 3, two lane errors at 2 behind a link model
       that holds two chunks, a parity error after the clean verdict with
       ``dn_ready`` held low, a parity error before the verdict, a replay
       ahead of an opened chunk without upstream beats, a local beat
       offered while halted, a parity error after the clean verdict at 0
       (PARITY_FAILED and no replay) in two chunks in a row, a 32-beat chunk
       opened before the retry verdict of a 128-beat chunk (the replay keeps
       128 beats), twice with one chunk between so that the retried chunk
       uses both slots, a staging error in the sign bit of element 0
       (bit 15), and a newer chunk offered behind a chunk retried at 2 whose
       clean first replay fails parity with ``dn_ready`` held low, which must
       not open until that chunk gives back its slot after a second replay.
       Each flipped bit changes its element by more
       than twice the chunk's tolerance, and the run prints the ratio.
     - R3, R9, cases 1, 2, 3, 6
   * - ``+test=special``, ``+seed=4``
     - Inf and NaN inputs (unchecked), subnormals, rounding ties, cancellation
       to +0, -0 plus -0, wide exponents, finite sums that overflow to Inf
       (must be CLEAN), a chunk whose input tolerances add exactly with bit 7
       of the smaller one set and whose ``TOL`` lands exactly on a step of
       the signature fraction, a chunk whose even output partial cancels to
       2^-11 of itself before a larger odd partial of the other sign, every
       signature entry read back, and a lane error in an unchecked chunk
       (never retried).
     -
   * - ``+test=apb``
     - Every reset value, legal, illegal and reserved values, partial
       strobes, read-only and unmapped addresses, address bits 1:0, counters
       and their clearing, ``STATUS`` while busy, a refused restart,
       ``ENABLE`` cleared in mid-chunk, and signature reads polled while
       verdicts rewrite the entries after a core reset.
     -
   * - ``+test=reset_core``
     - ``rst_n`` in mid-traffic with APB accesses during it (PSLVERR, no
       effect), every register at its reset value after it, every port
       active in the first cycle after it, then ``rst_n`` pulsed at 12 points
       of an APB write and 12 of a read.
     - R4, case 5
   * - ``+test=reset_apb``
     - ``presetn`` in mid-traffic during a write, a write in the first
       ``pclk`` cycle after it (timed against a write to the idle slave),
       traffic and registers unchanged, then
       ``presetn`` at 12 points of a write, which must land whole or not at
       all.
     - case 5
   * - ``+test=reset_both +verilator+rand+reset+2 +verilator+seed+7``
     - From a random start, both resets at their minimum length (``rst_n``
       8 clk cycles, ``presetn`` 40 ns), then each alone and both together
       in mid-traffic, each followed by reset values and normal traffic. The
       read after ``presetn`` alone is timed against a read of the idle
       slave.
     - case 5

Readings the bench takes
========================

Where the specification leaves a cycle open, the bench takes these readings.

* A new chunk may still open one cycle after a retry or failed verdict
  event, because ``dma_ready`` comes from a register. A slot counts as free
  one cycle before its release time.
* ``START_ROUND`` is written only together with a restart, because the
  interface specification does not say whether a write after a core reset
  sets the round of the first chunk.
* The verdict latency of a step-0 chunk is counted from the DMA transfer of
  its last beat, and only when ``dn_ready`` stayed high and no retry came in
  between.
* The synchronized APB reset falls after the third ``pclk`` edge that samples
  ``presetn`` high, and an access held over it starts in the next cycle,
  because the slave starts an access in any cycle in which ``apb_psel`` is
  high and no access is in progress. It must therefore complete as fast as
  an access to an idle slave, with one cycle of margin for the crossing.
* The slot of a chunk is not visible at the ports. The runs that must reach
  both slots repeat their case in consecutive chunks, which an idle unit
  opens in alternate slots.

What the bench cannot check
===========================

* Findings R6 and R7 (the ring and the link), and the ring behaviour behind
  cases 1, 3 and 6, are covered by the ring models (``make model``). The
  bench holds one unit, and its link model only applies back pressure.
* Findings R10 and R11 are covered by the clock tree and IR runs.
* Case 5 itself is a timing hazard. The bench shows only that resets take
  effect on clock edges, that ready outputs fall with them and that a write
  is never done in part.
* Metastability, clock gating in ``test_mode`` and scan shift, and
  ``LANES`` 8.
* The exact cycle of a read that meets a verdict write. The bench sees only
  that each read returns the entry before or after the write.
* A counter write that meets its increment, and counter saturation. The unit
  testbench of the APB crossing and register file (tests/unit/tb_apb_crossing.sv)
  covers both, since it drives the increments and sees the core-side
  accesses. In release 1.2 its ``counter_clear`` and ``counter_clear_reset``
  tests check the new outcome (see below).
* The leading-one search of an output beat tolerance below bit 11. The grid
  sum of every beat holds the weight 2^11 of its largest term (with no
  element present, the tree term is that term), so a fault there has no
  effect at the ports.

Release 1.2 counter change
==========================

The counter change of release 1.2 is carried as ``eco/counter_clear.patch``,
and ``make eco1-bench`` runs the unit testbenches of the patched copy in
``build/eco1/src``. Its ``counter_clear`` test makes a clearing write meet an
increment on each of the eight counters, four times each, from a count part
way up, from 0xFFFFFFFE and from saturation, and with the other counters
counting in the same cycle. A monitor on the register file's ports counts the
increments in the cycle of each clearing write, in the cycle before and in the
cycle after, prints the counts, and fails the run on a counter that had none
of one kind. The counter must read 1 after a collision, 0 when the increment
came one cycle early and 1 when it came one cycle late. ``counter_clear_reset``
releases ``rst_n`` at 20 points around a colliding write on each counter and
expects 0 while the write falls in reset, and 1 after.

On the unpatched RTL the two tests fail with 40 and 86 mismatches, and on the
patched RTL every unit run and the twelve top-level runs pass.
``make eco1-mutants`` (eco/mutate_counter_clear.sh) builds 13 mutants of the
changed lines: the reset and clear conditions stuck or inverted, the loaded
value stuck, inverted, taken from the old count or from the next counter, the
priority of reset and clear swapped, and the reset loading the increment. The
unit testbench kills all 13. The script also runs the top-level ``+test=apb``
run on a mutant that survives the unit runs. It was seen to fail on a mutant
that changes nothing.

Not checked: the saturation cases force the counter through the hierarchy,
the sweep of the reset release assumes the crossing's present latency, and a
read that meets an increment is not made to happen.

Release 1.6 halt cause
======================

The halt cause of release 1.6 is carried as ``eco/halt_cause.patch`` and its
benches as ``eco/halt_cause_bench.patch``, applied after the counter change
to a copy in ``build/compact_eco/src``. ``make compact-eco-bench`` runs the
copy's unit testbenches, its twelve top-level runs in Verilator and the same
runs in the four-state simulator.

The unit testbench ``tb_halt_cause`` drives the sequencer alone against a
cycle reference and asserts in every cycle that ``HALTED`` equals
``HALT_FAILED`` or ``HALT_PARITY``. Directed cases and 40,000 random cycles
bring each cause alone, both terms in one cycle, a second halting event
while halted in both orders of cause, a restart clearing each cause, a
restart meeting a halt request, a core reset while halted and meeting a term
or a restart, and a term in the first cycle after reset. It prints a count
for each case and fails the run on a case with none. ``tb_apb_crossing``
sweeps a halt or a clear over every core cycle of a ``STATUS`` read and
expects the value loaded at the access, puts an APB reset at 40 points of a
read, and reads all 128 values of the seven bits.

The top-level ``+test=halt_cause`` uses the ports alone, so sign-off also
runs it on the synthesized and the final netlist. From a random start it
applies both resets at their minimum length, then halts by each cause alone
(``STATUS`` reads 0x23 and 0x43), retries below the limit, releases a held
parity beat 2 to 31 cycles after a failing chunk's last input so that the
two causes land in either order or together (exactly one delay gives 0x63),
restarts, resets the core in mid-traffic while halted, resets the APB side
alone while halted, and reads ``STATUS`` while each halt lands, over an APB
reset and around the end of each reset. The bench is limited to twelve runs,
so ``+then=NAME`` and ``+then_seed=N`` chain a second test in one run: the
halt cause test runs ahead of ``+test=inject`` at seed 3 and of
``+test=special`` at seed 4, whose logs equal their standalone runs but for
cycle numbers. ``make compact-eco-mutants`` (eco/mutate_halt_cause.sh) builds
38 mutants of the new lines, and every one fails a run.

Not checked: through the ports a restart cannot meet a halt request (doc/interface.rst,
Halt cause), so that case and the one-cycle clear after a restart or reset are
checked by the unit testbench and, on the netlist, by equivalence alone. The
top-level mirror cannot tell two causes raised together from two in
consecutive cycles and accepts either, and the sweep's shape check stands in.
In the four-state simulator ``+test=backpressure`` at seeds 1 and 2 fails on
the verdict latency bound and stays in as a listed miss
(``eco/bench_misses.tsv``, runs/latency-1.rst). From random starts other than
their own seeds, the RTL's ``credit_bound`` and ``queue_bound`` assertions
fire in the first cycle before the reset has reached them, in every run but
the halt cause test, which holds assertions off during power-on.

Release 1.7 verdict latency
===========================

The verdict latency fix of release 1.7 is carried as
``eco/verdict_latency.patch`` and its benches as
``eco/verdict_latency_bench.patch``, applied after the counter change to a
copy in ``build/eco3/src``. ``make eco3-bench`` runs the copy's unit
testbenches, its twelve top-level runs in Verilator and the same runs in the
four-state simulator, and ``make eco3-sweep`` runs the back-pressure test at
300 seeds, with ``LANES=8`` at the half-width lane count.

Every first pass's verdict latency is checked against 24 cycles from the
transfer of the chunk's last beat on the port that carries it, a step-0
chunk's under back pressure included, and every run prints
``FIGURE verdict_latency_cycles``. Three directed tests are chained ahead of
existing runs: ``+test=stall_last`` holds ``dn_ready`` low around a chunk's
last beat for chunks of 1, 17, 32 and 128 beats on step 0 and later steps,
and streams short chunks through timed stalls; ``+test=replay_queue`` puts a
next chunk of 1, 2, 4, 17 or 128 beats behind a flagged chunk, with its last
beat swept cycle by cycle around the retry request; ``+test=late_upstream``
holds a step-1 upstream back ahead of step-0 chunks of 1, 2 and 4 beats.
Each checks for a hang, the downstream order and that clean chunks stay
clean. The RTL's assertions are held off until the reset has acted, and an
assertion that fires after it still fails the run. runs/latency-2.rst records
the runs failing on the released RTL and passing on the fix.

``make eco3-mutants`` (eco/mutate_verdict_latency.sh) builds 34 mutants of
the new lines and runs on each the twelve top-level runs and the admission
testbench (``eco/unit/admission_tb.sv``, run by ``eco/unit/run.sh``), in which
the sequencer sits between the real upstream and DMA inputs and the ports, the
output buffer returns and the verdicts are driven cycle by cycle. The testbench
checks the lane order, the 8 output entries, that a chunk's last beat enters
the lanes within the part of the 24-cycle bound left before lane entry (6
cycles, 5 at ``LANES`` 8) whatever ``dn_ready`` does, and that a replay starts
only after every chunk whose last beat has been taken is in the lanes. The top
level kills 29 mutants and the testbench three more: ``last_idle_no_single``,
``dma_fire_plain_never`` and ``replay_without_hold``. ``taken_queued_chunk``
is proved equivalent by ``eco/prove_mutants.sh``, a sequential equivalence
proof with ``abc pdr`` of the sequencer and its upstream input against the
mutant at ``LANES`` 16 and 8. The proof starts both copies from one arbitrary
state with a reset in the first cycle and leaves every other input free, apart
from the scan controls and the upstream data path. ``up_single_one_short``
stays open: the testbench reaches its state and the mutant raises ``up_ready``
a cycle early there, but the upstream input leaves at most two beats ahead of
the partner, so the beat keeps its entries and no check fails.
``eco/mutant_survivors.tsv`` lists the two survivors: ``make eco3-mutants``
prints each with its reason, proves the one marked ``proved`` again, and fails
on any other survivor, on a listed mutant that is killed and on a proof that
does not hold. runs/mutants-2.rst gives the tests, the proof's assumptions and
the testbench's two misses at ``LANES`` 8, where a step-0 chunk held behind a
retry enters the lanes 6 cycles after its last beat.

You run a seed sweep of a bench test with ``bash tests/bench/seed_sweep.sh
TEST SEEDS [MISSES_FILE]``, or with ``make inject-sweep``, ``special-sweep``,
``eco3-inject-sweep`` and ``eco3-special-sweep`` (``SWEEP_SEEDS``, 300 by
default). It prints each failing seed with its first error and a summary, and
fails on a failing seed that the list does not name and on a listed seed that
passes. The released benches read ``tests/bench/seed_misses.tsv`` and the
latency copy ``eco/verdict_latency_seed_misses.tsv``. The inject test expects
each drawn flip to change its element by more than twice the chunk's
tolerance, and in the released bench that does not always hold: at seed 19 the
drawn error is 0.0002 of the tolerance, because the draw never flips the top
exponent bit, and the design correctly reports CLEAN. That seed is a listed
miss of the released benches. Release 1.7.1's bench patch corrects the draw,
and over 300 seeds the smallest drawn error is then 15.4 times the tolerance
(runs/inject-1.rst).

Release 1.3 power recovery
==========================

The power recovery of release 1.3 changes no function, so no testbench
changed. Sign-off's ``equiv`` proves the recovery layout equal to the patched
synthesis of release 1.2, and its bench, gate-level and ``rtl`` checks run
on it as on 1.2. The project's own checks that the recovery adds were each
seen to fail on a bad input: ``check_floors.py`` on the stage's output before
the endpoint check existed, and the models' power read-back on a power run
with 2 mW taken off (runs/power-1.rst).


Release 1.8 products
====================

The three products of release 1.8 run the benches of the sections above on
their own copies in ``build/source``: the 1.0 GHz block and the 1.1 GHz grade
the block's copy, the compact derivative its own. ``make block-bench`` and
``make compact-bench`` run each copy's unit testbenches, the admission
testbench at both lane counts with its two listed misses at ``LANES`` 8, the
port-level testbenches below, the twelve top-level runs in Verilator and the
same runs in the four-state simulator. ``make block-mutants`` runs the
verdict latency mutants on the block's copy and ``make compact-mutants`` the
halt cause mutants on the derivative's. ``block-inject-sweep``,
``block-special-sweep``, ``compact-inject-sweep`` and
``compact-special-sweep`` run the seed sweeps with
``eco/verdict_latency_seed_misses.tsv``, and ``block-sweep`` and
``compact-sweep`` the back-pressure test at 300 seeds. The targets that the
sections above name for releases 1.2 to 1.7 run at ``b84f502``.

The derivative's copy joins the halt cause and latency benches in
``eco/compact_latency_bench.patch``. Its run list keeps twelve runs, so the
back-pressure test at seed 1 and the special test run chained behind the two
halt cause tests (``+then``), and the special test there takes seed 1 in place
of the released run's unseeded draw.

Two port-level testbenches drive ``kelvin_aru`` through its ports alone, and
``eco/unit/run_top.sh`` runs them on a copy. ``eco/unit/apb_reset_tb.sv``
lets ``presetn`` fall at every 1 ns from 5 ns before to 74 ns after the setup
phase of an access, for 45 ns, at four phases of ``clk`` against ``pclk``.
The ``read`` test reads ``RING_SIZE`` (5). The ``refused_write`` test writes
``CHUNK_SIZE`` with ``apb_pstrb`` 4'h5 and 4'h9, ``STATUS``, ``CHUNK_SIZE``
= 0 and 0x4FC. A completed read must return 5 with ``apb_pslverr`` low, a
completed refused write must have ``apb_pslverr`` high, and an abandoned
access is allowed. Each kind must both complete and be abandoned somewhere in
the sweep, and ``RING_SIZE`` must read 5 after every reset.
``eco/unit/verdict_bound_tb.sv`` tracks every chunk by its id and checks its
verdict within 24 cycles of its last beat's transfer on the port that carries
it. ``held_link`` repeats a link that holds an upstream chunk for about 80
cycles while a one-beat step-0 chunk of the next round is accepted, once with
the DMA pausing before the held chunk and once without. ``backpressure``
draws ``dn_ready``, ``up_valid`` and DMA gaps at random over 240 phases of
ring and chunk sizes.

``make mend-tests`` runs both on the released copies, where they fail as
listed (``eco/unit/released_misses.tsv``, ``released_block_misses.tsv``), and
fails if a listed test passes:

==========================  ==========================  =====================  ====================
Copy                        ``apb_reset``               ``held_link``          ``backpressure``
==========================  ==========================  =====================  ====================
Release 1.2 function        67 of 260 reads return 0,   97 cycles              408 of 4,073 chunks
(grade of 1.4, derivative   335 of 1,300 refused                               over 24, worst 118
of 1.5)                     writes without PSLVERR
Derivative revision 1.6     the same                    97 cycles              the same
1.0 GHz block, 1.7.1        the same                    16 cycles              worst 17
Products of release 1.8     none                        16 cycles              worst 17
==========================  ==========================  =====================  ====================

The backpressure test's random draw reaches 17 cycles on the mended copies,
under the worst-case sums of doc/interface.rst (22 at ``LANES`` 16), so it
shows the bound kept in the cases it draws but does not reach the worst case.
The admission testbench covers those terms.
