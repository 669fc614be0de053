=====================
Kelvin-ARU interface
=====================

Kelvin-ARU adds an upstream partial sum to the local contribution, sixteen
BF16 elements a beat, and sends the sum downstream. It has three 256-bit
valid/ready streams on the core clock ``clk``, an APB4 register port on its
own clock ``pclk``, an event output that reports the checksum verdict of every
chunk, and the scan ports. This document gives what you see at these ports
and registers. The arithmetic of the lanes and the checksum trees, and the
formats of the checksums and the tolerance, are given in Checksum and
tolerance (doc/checksum.rst). The reasons for the sizes quoted here are
derived in the block specification (doc/plan.rst).

Ports
=====

The block is ``kelvin_aru`` with the parameter ``LANES`` (16 by default, or
8). The budget column gives the delay outside the block in functional mode,
counted from the mean clock arrival at the port registers (see
doc/integration.rst). In scan shift every port has a budget of 4 ns in and
out.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 7 9 56

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 1.0 ns in functional mode and 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - Core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 10 ns in both modes, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     -
     - APB reset, active low
   * - ``up_valid``
     - in
     - 1
     - clk
     - 500 ps
     - Upstream beat valid
   * - ``up_ready``
     - out
     - 1
     - clk
     - 500 ps
     - Upstream beat accepted
   * - ``up_data``
     - in
     - 256
     - clk
     - 500 ps
     - Sixteen BF16 elements, element i in bits 16i+15:16i
   * - ``up_chunk``
     - in
     - 8
     - clk
     - 500 ps
     - Chunk id of the beat as the upstream unit sends it
   * - ``up_last``
     - in
     - 1
     - clk
     - 500 ps
     - Last beat of the chunk as the upstream unit sees it
   * - ``dn_valid``
     - out
     - 1
     - clk
     - 550 ps
     - Downstream beat valid
   * - ``dn_ready``
     - in
     - 1
     - clk
     - 550 ps
     - Downstream beat accepted
   * - ``dn_data``
     - out
     - 256
     - clk
     - 550 ps
     - Sixteen BF16 sums, in the same element order
   * - ``dn_chunk``
     - out
     - 8
     - clk
     - 550 ps
     - Expected chunk id of the beat
   * - ``dn_last``
     - out
     - 1
     - clk
     - 550 ps
     - High on beat ``CHUNK_SIZE`` - 1 of the chunk
   * - ``dma_valid``
     - in
     - 1
     - clk
     - 400 ps
     - Local beat valid
   * - ``dma_ready``
     - out
     - 1
     - clk
     - 400 ps
     - Local beat accepted
   * - ``dma_data``
     - in
     - 256
     - clk
     - 400 ps
     - Sixteen BF16 local elements
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - 4 ns
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - 4 ns
     - Byte address of a 32-bit word
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - 4 ns
     - Write data
   * - ``apb_pstrb``
     - in
     - 4
     - pclk
     - 4 ns
     - Write strobes. A write needs all four.
   * - ``apb_pprot``
     - in
     - 3
     - pclk
     - 4 ns
     - Ignored
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - 4 ns
     - Read data, 0 on an error
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - 4 ns
     - Transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - 4 ns
     - Transfer failed, valid with ``apb_pready``
   * - ``evt_valid``
     - out
     - 1
     - clk
     - 450 ps
     - One-cycle pulse for each event. There is no ready.
   * - ``evt_code``
     - out
     - 4
     - clk
     - 450 ps
     - Event code (see Events)
   * - ``evt_error``
     - out
     - 2
     - clk
     - 450 ps
     - Bit 0 order error, bit 1 framing error
   * - ``evt_chunk``
     - out
     - 8
     - clk
     - 450 ps
     - Chunk id of the event
   * - ``scan_en``
     - in
     - 1
     -
     - shift only
     - Scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - shift only
     - Test mode, low in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - shift only
     - Scan chain inputs, bit i feeds chain i
   * - ``scan_out``
     - out
     - 16
     -
     - shift only
     - Scan chain outputs, gated by ``scan_en``

Every output except ``scan_out`` is driven by a flop, at most through an AND
with the synchronized reset. No path runs from an input port to an output
port without a flop.

Streams
=======

Handshake
---------

A beat is transferred on a rising edge of ``clk`` at which valid and ready
are both high. This holds for the upstream, downstream and DMA streams. Once a
sender raises valid, it must keep valid high and its data and sideband stable
until the transfer. The block keeps this rule on the downstream port in every
case except a core reset, which lowers ``dn_valid`` at once (see Resets). A
ready output can fall while valid is low or high, and you must not depend on
its pattern beyond the rules below.

Chunks and ring order
---------------------

Data moves in chunks of ``CHUNK_SIZE`` beats (1 to 128). A chunk id is eight
bits, ``{round[4:0], index[2:0]}``. The unit is one of ``RING_SIZE`` units (2
to 8) of a ring reduce-scatter and sits at ``RING_POS``. A round has
``RING_SIZE`` steps. At step s the unit works on chunk
``{round, (RING_POS - s) mod RING_SIZE}``. After step ``RING_SIZE`` - 1 the
round increments modulo 32. After a core reset or a ``CTRL.RESTART``, the
first chunk is step 0 of round ``START_ROUND``.

For example, with ``RING_SIZE`` 4, ``RING_POS`` 1 and ``START_ROUND`` 0 the
chunk ids are 0x01, 0x00, 0x03, 0x02, then 0x09, 0x08, 0x0B, 0x0A in round 1.

At step 0 the unit originates its own chunk from local data alone. It takes
no upstream beat for it, and each lane adds -0.0 (0x8000) to the local
element. Every output element therefore equals the local element bit for
bit, except that a NaN becomes 0x7FC0. The upstream checksum of a step-0 chunk
is 0.

At every other step, upstream beat k of a chunk is accepted only after local
beat k of the same chunk has been accepted on the DMA port. Each upstream beat
is checked against what the unit expects:

* An order error is flagged when the ``up_chunk`` of any beat differs from the
  expected chunk id.
* A framing error is flagged when ``up_last`` is high on a beat other than
  beat ``CHUNK_SIZE`` - 1, or low on beat ``CHUNK_SIZE`` - 1.

Neither error stops the chunk. The beats are added as received, and the chunk
always ends after ``CHUNK_SIZE`` beats, counted with the value that the chunk
copied when it was opened. The flags appear in ``evt_error`` of the chunk's
verdict event. ``dn_chunk`` always carries the expected chunk id, and
``dn_last`` is high on beat ``CHUNK_SIZE`` - 1 only. A chunk of one beat has
``dn_last`` high on its only beat.

The downstream port carries the sums of each chunk in ring order, with replays
inserted as described under Replays. Each sum element is the BF16 sum of the
upstream and local elements with one rounding to nearest even, as Checksum
and tolerance gives it.

Local data
----------

The DMA port has no sideband. The DMA must deliver the local chunks in the
ring order above, each ``CHUNK_SIZE`` beats long. The first local beat of a
chunk opens it. A chunk takes one of two slots (a staging bank and a hold
slot), a signature store entry, and a copy of ``CHUNK_SIZE``, ``RING_SIZE``,
``RING_POS`` and ``RETRY_LIMIT``. The first beat of a new chunk is accepted
only when all of the following hold:

* ``CTRL.ENABLE`` is 1 and ``STATUS.HALTED`` is 0.
* A slot is free.
* No retried chunk still holds its slot. This lasts from a RETRY or
  PARITY_RETRY event until that chunk has given its slot back, which is after
  its final verdict, once its last beat has left and the parity window has
  passed.

Within an open chunk, ``dma_ready`` falls when the four-beat local FIFO would
be full, and during a replay. The DMA can therefore run up to four beats
ahead of the lanes, in addition to the beats held in the DMA input register
and its two-entry skid buffer. A beat of a step-0 chunk other than its last
waits at the head of the local FIFO until the next local beat is queued behind
it.

Latency and throughput
----------------------

Cycles are counted from the rising edge at which the upstream beat is
transferred (cycle 0). An event's cycle is the rising edge at which
``evt_valid`` is sampled high, as a transfer's cycle is the edge on which it
takes place. The sum of that beat is written into the output buffer at
cycle 4 and can be transferred downstream at cycle 5. The checker result
of a chunk is ready 14 cycles after its last beat (4 cycles to the output
buffer, 3 in the output tree, 2 to drain the accumulators, 2 to add the
partial sums, 2 to subtract the input checksums and 1 to compare), and the
event is on ``evt_valid`` in the cycle after, at cycle 15.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Design value
     - Bound
   * - Port latency, upstream transfer to downstream transfer of its sum,
       with ``dn_ready`` high and no replay
     - 5 cycles at ``LANES`` 16, one more at ``LANES`` 8
     - 8 cycles
   * - Verdict latency, transfer of a chunk's last beat on the port that
       carries it to the chunk's first-pass event on ``evt_valid``, whatever
       ``dn_ready`` does
     - 15 cycles from the upstream port, 17 from the DMA port for a step-0
       chunk, with ``dn_ready`` high; at most 22 at ``LANES`` 16 by the
       sums below, and 25 at ``LANES`` 8, which misses the bound
     - 24 cycles
   * - Throughput with every stream at full rate, ``dn_ready`` high and
       chunks of 32 beats or more
     - 1000 downstream beats per 1000 cycles over whole chunks after the first,
       500 at ``LANES`` 8
     - 1000 at ``LANES`` 16
   * - Parity event, downstream transfer of the bad beat to its event
     - at most 8 cycles (``PARITY_WINDOW``)
     - 8 cycles

The verdict bound starts at the transfer of the chunk's last beat on the port
that carries the chunk: ``up_valid`` and ``up_ready`` for step 1 and later,
``dma_valid`` and ``dma_ready`` for step 0. It holds whatever ``dn_ready``
does, on the 1.0 GHz block, the 1.1 GHz grade and the compact derivative
alike.

Acceptance of a chunk's last beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An output buffer entry is reserved for a beat when it enters the lanes. A
beat that has been accepted at a port can therefore wait for an entry, and
for a chunk's last beat such a wait would count towards its verdict latency.
The unit accepts a chunk's last beat only when three conditions hold. Other
beats are accepted as before. The input and the sequencer both count the
chunk's beats against the size that the chunk copied when it opened, so the
last beat is known before it arrives, and ``up_last`` is not needed for this.

* Output entries. The count of free entries covers the last beat itself and
  every lane beat that enters the lanes before it. For an upstream chunk these
  are the local beats queued ahead of its local partner. For a step-0 chunk
  they are the local beats in the DMA input register and the local FIFO, and
  a beat still in flight on the DMA port. An upstream beat and its local
  partner share one entry. Beats behind the last beat are not counted.
* No wait on the other port. An upstream beat is accepted only after its local
  partner has been staged, as before. A step-0 chunk's last local beat is in
  addition accepted only when no upstream chunk opened before it still has
  upstream beats to come, since their local partners sit ahead of it in the
  local FIFO and the link may hold that upstream chunk back.
* Replay order. A replay starts only after every chunk whose last beat has
  been accepted has entered the lanes. Such a chunk is admitted while the
  replay waits. A chunk that is only partly accepted waits behind the replay,
  with ``up_ready`` and ``dma_ready`` low from the retry request as before,
  and goes on after it. The downstream port therefore never interleaves two
  chunks, and no chunk waits for a beat that a closed port refuses. A replay
  still never starts inside a chunk that has entered the lanes.

The count of free entries is taken from registers, so that ``up_ready`` and
``dma_ready`` stay driven from registers. For an upstream last beat it is the
credit counter alone. For a step-0 last beat it adds the entry given back by
the previous downstream transfer and the entry of the transfer in the current
cycle (``dn_valid`` and ``dn_ready``), which are certain to be free before the
beat can use them.

At full rate with ``dn_ready`` high, 5 of the 8 entries are held at any time
by beats between lane entry and the return of their credit, so the credit
counter reads 3 at the ready decision. An upstream chunk's last beat then has
one lane beat ahead of its partner and needs 2 entries, against the 3 counted.
A step-0 chunk's last local beat has three local beats queued (the FIFO head,
the FIFO store and the DMA input register) and one in flight on the DMA port,
so it needs 5 entries, against the 3 of the counter and the 2 returned entries.
Neither last beat is held back at full rate, so the throughput stays at 1000
beats per 1000 cycles. The step-0 count has no entry to spare. Counted without
the current cycle's transfer, every step-0 chunk would cost one lane cycle.

Worst-case verdict latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the last beat is accepted, nothing that the ports, ``dn_ready`` or a
replay do delays it, and its verdict latency is the sum of the following
terms.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Term
     - ``LANES`` 16
     - ``LANES`` 8
   * - Transfer to lane entry, upstream last beat: at least one cycle, or
       one lane slot for each beat ahead of its partner (at most
       ``LOCAL_LEAD``, which is 3 at ``LANES`` 16 and 0 at ``LANES`` 8), plus
       the second half of a beat already in the lanes at ``LANES`` 8
     - 3 cycles
     - 2 cycles
   * - Transfer to lane entry, step-0 last beat: two cycles through the DMA
       input register and the FIFO head, or one lane slot for each beat ahead
       (at most 3 at ``LANES`` 16, 1 at ``LANES`` 8), plus a cycle in which
       the beat ahead waits for the last beat to reach the FIFO store; one
       cycle more for a chunk held while a replay waits
     - 3 cycles, 4 behind a replay
     - 5 cycles, 6 behind a replay
   * - Lane entry to the event on ``evt_valid``
     - 14 cycles
     - 15 cycles
   * - Wait in the event queue behind parity events, at most its depth
     - 4 cycles
     - 4 cycles
   * - Sum, upstream last beat
     - 21 cycles
     - 21 cycles
   * - Sum, step-0 last beat
     - 22 cycles
     - 25 cycles

For any pass, first or replay, the verdict event follows the downstream
transfer of the pass's last beat by at most 10 cycles, and an event that finds
others waiting in the event queue is sent one cycle later for each of them.

At ``LANES`` 8 a step-0 chunk's last local beat is accepted with at most one
beat queued ahead of it, and none when a beat is in flight, because three beats
ahead at two cycles each would exceed the bound. ``LOCAL_LEAD`` is 0 there,
so an upstream last beat has at most one beat ahead of its partner. The bound
is required at both ``LANES`` values, since the specification relaxes only the
throughput for 8 lanes.

The step-0 terms are those that the admission testbench measured
(runs/mutants-2.rst). At full rate a step-0 last beat reaches the lanes one
cycle later at ``LANES`` 8 than the beats ahead alone would give, and a
three-beat step-0 chunk whose last beat is taken while a replay waits is held
until the cycle after that beat is staged. At ``LANES`` 8 such a chunk can
therefore reach 25 cycles with a full event queue, one over the bound. Every
product keeps this miss at ``LANES`` 8. The top-level sweep at ``LANES`` 8 has not
shown it (largest 20 cycles), and ``LANES`` 16 keeps 2 cycles of margin.

``dn_ready`` acts on the output buffer alone. A beat enters the lanes only
with an output buffer entry reserved for it. Back pressure therefore lowers
``up_ready`` and ``dma_ready`` once the buffer is full, and no beat is lost.
It lowers them one beat earlier for a chunk's last beat, as described above.
The testbench reports the three figures as ``beats_per_kilocycle``,
``port_latency_cycles`` and ``verdict_latency_cycles``.

A chunk shorter than 32 beats can wait for the slot of the chunk before last,
which is given back only after that chunk's final verdict. No rate is
guaranteed for such chunks.

Events
======

Every pass of a chunk through the lanes, first pass or replay, gives exactly
one verdict event. A pass can give one parity event after its verdict. The
replay count of a pass is 0 for the first pass and goes up by one with each
replay. ``RETRY_LIMIT`` is the value that the chunk copied when it was opened.

A pass is flagged when any of the following is true:

* The output checksum differs from the sum of the input checksums by more than
  the tolerance.
* An output element of the pass is NaN.
* A beat of the pass failed the parity check before the verdict was sent (see
  Parity errors).

A chunk is unchecked when any element of its upstream or local input has an
exponent of 255 (Inf or NaN). Its checksums and output NaN are not judged and
never cause a retry, but a parity error still does.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Code
     - Name
     - Sent when
   * - 0
     - CLEAN
     - The first pass is not flagged and the chunk is checked.
   * - 1
     - RETRY
     - A pass is flagged and its replay count is below ``RETRY_LIMIT``. The
       chunk will be replayed.
   * - 2
     - REPLAY_CLEAN
     - A replay is not flagged and the chunk is checked.
   * - 3
     - FAILED
     - A pass is flagged and its replay count equals ``RETRY_LIMIT``. With
       ``RETRY_LIMIT`` 0 this is the first pass.
   * - 4
     - UNCHECKED
     - The chunk is unchecked and no parity error was found before the
       verdict. Sent for every pass of such a chunk.
   * - 5
     - PARITY_RETRY
     - A beat of the pass fails parity after its CLEAN, REPLAY_CLEAN or
       UNCHECKED verdict was sent, and the replay count is below
       ``RETRY_LIMIT``. The chunk will be replayed.
   * - 6
     - PARITY_FAILED
     - The same, with the replay count equal to ``RETRY_LIMIT``.

Codes 7 to 15 are never sent. ``evt_chunk`` gives the chunk id. ``evt_error``
carries the order and framing flags of the chunk's received upstream beats on
the verdict event of every pass of that chunk. It is 0 on parity events and
on every event of a step-0 chunk.

The final verdict of a chunk is CLEAN, REPLAY_CLEAN or UNCHECKED when no
parity event follows within the parity window, and otherwise FAILED or
PARITY_FAILED. A FAILED or PARITY_FAILED event sets ``STATUS.HALTED``.

Events wait in a queue of four entries and leave it one per cycle, in the
order in which they were raised. The queue never overflows, because a chunk
holds its slot for at least 17 cycles a pass and raises at most two events
per pass. Two events of one chunk never share a cycle, and the events of a
chunk always appear in the order in which they happened. When events of two
chunks are raised in the same cycle, both are sent in consecutive cycles and
their order is free.

Parity errors
-------------

Each output buffer entry carries parity, which is checked as the beat leaves
on the downstream port. The outcome depends on when the bad beat leaves
relative to the verdict event of its pass:

* Transferred two or more cycles before the verdict event, it makes that
  verdict RETRY or FAILED.
* Transferred in or after the cycle of the verdict event, it leaves the
  verdict as it is. A CLEAN, REPLAY_CLEAN or UNCHECKED verdict is then
  followed by PARITY_RETRY or PARITY_FAILED within 8 cycles of the transfer.
  After a RETRY or FAILED verdict no further event is sent, because the chunk
  is already being replayed or discarded.
* Transferred exactly one cycle before the verdict event, either outcome is
  correct.

Every beat that fails parity increments ``CNT_PARITY`` once, whatever its
outcome. The bad beat is sent with its data as it stands in the buffer.

Replays
=======

A RETRY or PARITY_RETRY event queues its chunk for a replay. Up to two
replays can wait, one for each slot, and they are sent in the order of their
retry events. Retry events raised in the same cycle leave the order of their
replays free. A queued replay starts when the chunk in progress has sent its
last beat into the lanes. If the chunk in progress has been opened but has not
yet sent any beat into the lanes, the replay goes ahead of it at once, and
that chunk's local beats stay in the local FIFO.

A replay reads the chunk's upstream beats from its hold slot and its local
beats from its staging bank, and sends them through the lanes with the
chunk's own id. A step-0 chunk is replayed with -0.0 as the upstream operand
again. While a replay is being sent into the lanes, no beat is accepted on the
upstream or DMA port. The downstream port then shows, for example, chunk N,
chunk N+1, then chunk N again. Because the input checksums of the first pass are
reused, a fault in the staging memory that a replay reads is caught by the
replay's verdict.

After a retry verdict no newer chunk is opened until the retried chunk has
its final verdict. A chunk gives back its slot only when both of these hold:

* Its final verdict has been sent.
* Its last beat has left the output buffer, and ``PARITY_WINDOW`` (8) cycles
  have passed since then without a parity error.

While ``STATUS.HALTED`` is 1 no new chunk is opened. Chunks already open run to
their end, replays included, and send their verdicts. The ring is restarted
with ``CTRL.RESTART`` once ``STATUS.IDLE`` is 1. The steps that the link and
software take around a failed chunk are given in doc/integration.rst.

Registers
=========

APB access
----------

The registers are reached through an APB4 slave on ``pclk``. They live in the
core domain, and each access crosses to ``clk`` over a four-phase request and
acknowledge handshake. ``apb_pready`` is therefore low for several ``pclk``
cycles.
With ``clk`` at 1 GHz and ``pclk`` at 100 MHz an access has at most eight wait
states, and you must accept any number up to that. The slave starts an access
in any cycle in which ``apb_psel`` is high and no access is in progress, so an
access whose setup phase falls in the last cycles of the APB reset is held
and then performed.

An access completes with ``apb_pslverr`` high and no effect when it:

* writes with ``apb_pstrb`` other than 4'hF,
* writes a read-only or unmapped address,
* writes a value that the register does not allow,
* reads an unmapped address, or
* arrives while the core is in reset.

A read that fails returns 0. ``apb_pstrb`` is ignored on reads. Reserved bits
are ignored on writes and read as 0, and do not make a value illegal.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 8 54

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] ENABLE, [1] RESTART
   * - 0x004
     - CHUNK_SIZE
     - RW
     - 128
     - [7:0] beats per chunk, 1 to 128
   * - 0x008
     - RING_SIZE
     - RW
     - 2
     - [3:0] units in the ring, 2 to 8, and greater than ``RING_POS``
   * - 0x00C
     - RING_POS
     - RW
     - 0
     - [2:0] position of this unit, less than ``RING_SIZE``
   * - 0x010
     - START_ROUND
     - RW
     - 0
     - [4:0] round of the first chunk after a reset or restart
   * - 0x014
     - RETRY_LIMIT
     - RW
     - 1
     - [1:0] replays allowed for one chunk, 0 to 3
   * - 0x018
     - STATUS
     - RO
     - 0x2
     - [0] HALTED, [1] IDLE, [2] REPLAY_PENDING, [4:3] OPEN_CHUNKS,
       [5] HALT_FAILED, [6] HALT_PARITY (see Halt cause)
   * - 0x020
     - CNT_CHUNKS
     - RW, write clears
     - 0
     - Chunks opened
   * - 0x024
     - CNT_CLEAN
     - RW, write clears
     - 0
     - CLEAN and REPLAY_CLEAN events
   * - 0x028
     - CNT_RETRY
     - RW, write clears
     - 0
     - RETRY and PARITY_RETRY events
   * - 0x02C
     - CNT_FAILED
     - RW, write clears
     - 0
     - FAILED and PARITY_FAILED events
   * - 0x030
     - CNT_UNCHECKED
     - RW, write clears
     - 0
     - UNCHECKED events
   * - 0x034
     - CNT_FRAMING
     - RW, write clears
     - 0
     - First-pass verdicts with the framing flag
   * - 0x038
     - CNT_ORDER
     - RW, write clears
     - 0
     - First-pass verdicts with the order flag
   * - 0x03C
     - CNT_PARITY
     - RW, write clears
     - 0
     - Beats that failed the output buffer parity check
   * - 0x040
     - INJ_LANE
     - RW
     - 0
     - Lane sum injection (see Error injection)
   * - 0x044
     - INJ_STAGING
     - RW
     - 0
     - Staging injection
   * - 0x048
     - INJ_OUTBUF
     - RW
     - 0
     - Output buffer injection
   * - 0x800 to 0xFFF
     - SIG
     - RO
     - none
     - Signature store (see Signature store)

Offsets 0x01C and 0x04C to 0x7FC are unmapped, and so is every address whose
bits 1:0 are not 0.

Control and status
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Field
     - Bits
     - Meaning
   * - CTRL.ENABLE
     - 0
     - 1 lets the DMA open chunks. Clearing it stops new chunks, and open
       chunks run to their end.
   * - CTRL.RESTART
     - 1
     - Write 1 to restart the ring. Reads 0. Legal only while
       ``STATUS.IDLE`` is 1. It clears ``STATUS.HALTED``, and the next chunk
       opened is step 0 of round ``START_ROUND``. A write of 0x3 restarts
       and enables in one access.
   * - STATUS.HALTED
     - 0
     - Set by a FAILED or PARITY_FAILED event, cleared by a restart or a core
       reset
   * - STATUS.IDLE
     - 1
     - No slot held (``OPEN_CHUNKS`` 0), and the local FIFO, the output
       buffer, the replay queue and the event queue are empty
   * - STATUS.REPLAY_PENDING
     - 2
     - A replay is queued or being sent
   * - STATUS.OPEN_CHUNKS
     - 4:3
     - Number of slots held by chunks, 0 to 2
   * - STATUS.HALT_FAILED
     - 5
     - A FAILED event set ``STATUS.HALTED``. Cleared with ``HALTED``
   * - STATUS.HALT_PARITY
     - 6
     - A PARITY_FAILED event set ``STATUS.HALTED``. Cleared with ``HALTED``

A write to ``CHUNK_SIZE``, ``RING_SIZE``, ``RING_POS`` or ``RETRY_LIMIT``
takes effect from the next chunk that the DMA opens. A chunk opened in the
same cycle as the write takes the old value. ``START_ROUND`` is read only
when the first chunk after a reset or restart opens. Because ``RING_SIZE``
must exceed ``RING_POS`` at every write, you change a ring of eight at
position 5 into a ring of four at position 1 by writing ``RING_POS`` first.

The step of each new chunk follows from the step of the chunk before it. If
that step plus one is below both the ``RING_SIZE`` copied by the chunk before
it and the one copied by the new chunk, the new chunk takes it in the same
round. Otherwise the new chunk is step 0 of the next round. To avoid a broken
round, change ``RING_SIZE`` or ``RING_POS`` only while the unit is idle and
then restart.

Halt cause
----------

``STATUS.HALT_FAILED`` and ``STATUS.HALT_PARITY`` tell you which event halted
the unit. They exist only in the compact derivative. On the 1.0 GHz block and
the 1.1 GHz grade, bits 6:5 of ``STATUS`` are reserved and read 0.

Both fields are written only in the core cycle in which ``STATUS.HALTED``
goes from 0 to 1. ``HALT_FAILED`` is set when a FAILED event (a flagged
verdict at the retry limit) is raised in that cycle, and ``HALT_PARITY`` when
a PARITY_FAILED event (a parity error at the retry limit) is raised in it.
They then hold while ``HALTED`` is 1 and clear in the same cycle as
``HALTED``, on a restart or a core reset. ``HALTED`` therefore always equals
``HALT_FAILED`` or ``HALT_PARITY``, and one read of ``STATUS`` gives you both
the halt and its cause. A halting event that follows while the unit is halted
is still sent on ``evt_valid`` and counted in ``CNT_FAILED``, but changes
neither field, so the fields name the event that stopped the ring, not the
last one.

The table gives the outcome when a request meets the two fields in one core
cycle.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - A FAILED and a PARITY_FAILED event, ``HALTED`` at 0
     - ``HALTED``, ``HALT_FAILED`` and ``HALT_PARITY`` are all set. The two
       events are sent in consecutive cycles, in either order.
   * - A FAILED or PARITY_FAILED event, ``HALTED`` at 1
     - No field changes, whichever cause is recorded and whichever event
       arrives, both events together included.
   * - ``CTRL.RESTART`` and a FAILED or PARITY_FAILED event
     - The restart wins: ``HALTED`` and both fields read 0 afterwards. The
       register port cannot bring the two together. A restart is accepted
       only while ``STATUS.IDLE`` is 1 and acts in the core cycle after that
       access, and an idle unit holds no slot, has no replay queued and no
       beat in the output buffer, so no verdict or parity event can be raised
       in that cycle.
   * - Core reset and a FAILED or PARITY_FAILED event
     - The reset wins: ``HALTED`` and both fields read 0 once the reset has
       ended.
   * - Core reset while ``HALTED`` is 1
     - ``HALTED`` and both fields clear in the first cycle of the
       synchronized reset, in mid-traffic as well as when the unit is idle.
   * - APB reset, alone or during a read of ``STATUS``
     - ``HALTED`` and both fields keep their values. A read of ``STATUS`` in
       progress either completes before the synchronized APB reset rises,
       with the value described in the next row, or is abandoned: the APB
       side holds ``apb_pready`` at 0 while it is in reset, and the read
       returns no data. The next read returns the fields unchanged.
   * - A read of ``STATUS`` and a halt, in the cycle of the access or while
       the read crosses back to ``pclk``
     - The read returns ``STATUS`` as it stood in the core cycle in which the
       core performed the access. A halt raised in that cycle shows in the
       next read. The value is loaded into a read data register at the
       access, and that register holds it until the APB side has sampled it,
       so ``HALTED`` and its two causes always come from one cycle. No read
       shows a cause at 1 with ``HALTED`` at 0, or ``HALTED`` at 1 with both
       causes at 0.
   * - A read of ``STATUS`` in the first cycle after a reset ends
     - After a core reset the read returns ``HALTED`` and both fields at 0.
       An access that overlaps the edge of ``rst_n`` ends with
       ``apb_pslverr`` and 0 or with that value, never with a cause at 1.
       After an APB reset the read waits until both synchronized resets have
       fallen and returns the fields as they were before the reset.

Counters
--------

Each counter is 32 bits wide and saturates at 0xFFFFFFFF. An event counter
counts events as they are sent on ``evt_valid``. A write with any data and
all four strobes clears the counter. When an increment falls in the same
core cycle as that write, the counter reads 1 afterwards: the write clears
the old count and the increment is counted, also at saturation. This holds
from release 1.2. In releases 1.0 and 1.1 the write wins, the counter reads 0
and the increment is lost, so a driver that reads and clears a counter during
traffic can miss one event a clear. A verdict with both flags increments
both ``CNT_FRAMING`` and ``CNT_ORDER``. Replay verdicts repeat the flags of
their chunk but do not count them again.

Error injection
---------------

The three injection registers let a testbench that reaches the design only
through its ports prove that each kind of fault is detected.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Field
     - Bits
     - Meaning
   * - ARM
     - 0
     - 1 arms the injection. Cleared by the hardware when it fires.
   * - BIT
     - 15:8
     - Bit of the 256-bit beat to flip, 0 to 255 (element BIT/16, bit
       BIT mod 16 of that element)
   * - BEAT
     - 22:16
     - Beat number within the chunk, 0 to 127

Each armed injection fires once, on the next beat numbered ``BEAT`` that
passes its point, in any chunk and any pass:

* ``INJ_LANE`` flips the bit in the sum as it leaves the lanes, before the
  output tree and the output buffer see it. The pass is flagged when the error
  exceeds the tolerance, and a replay is correct.
* ``INJ_STAGING`` flips the bit of a local beat as it is written to staging.
  The first pass does not read staging, so it is unaffected, but every replay
  of that chunk reads the bad copy, and is flagged when the error exceeds the
  tolerance.
* ``INJ_OUTBUF`` flips the bit in the output buffer after its parity has been
  computed. The output tree does not see the flip. The beat then fails parity
  as it leaves.

An injection armed for a beat number that the current chunks do not reach
stays armed. A write to an injection register in the cycle in which it fires
wins, and a newly written ARM stays set. To be sure of a flag from
``INJ_LANE`` or ``INJ_STAGING``, flip a high exponent bit of a nonzero element,
or check the expected verdict against the reference model.

Signature store
---------------

The store holds 128 entries of four 32-bit words. Word ``w`` of entry ``e``
is read at offset 0x800 + 16e + 4w. The entry of a chunk is chosen by a 7-bit
count of the chunks opened since the last core reset. The first chunk after
a reset uses entry 0, and a restart does not change the count. Every verdict
event rewrites the entry of its chunk, no later than the cycle in which the
event is sent. Parity events do not write the store. A reset does not clear
it, and an entry that has never been written reads an undefined value.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Contents
   * - 0
     - Upstream checksum, 32 bits (0 for a step-0 chunk)
   * - 1
     - Local checksum, 32 bits
   * - 2
     - Output checksum, 32 bits
   * - 3
     - Tag: [31:24] chunk id, [23:20] event code, [19:18] replay count,
       [17] framing, [16] order, [15:0] tolerance

The checksum and tolerance formats are given in Checksum and tolerance.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - APB read of the signature store and a verdict write in the same cycle
     - The read waits one cycle and returns the entry's value after the
       write.
   * - Counter write and an increment of that counter in the same cycle
     - The counter reads 1 (release 1.2). In releases 1.0 and 1.1 the write
       wins, the counter reads 0 and the increment is lost.
   * - Injection register write and its firing in the same cycle
     - The write wins.
   * - Register write while a chunk is open
     - The open chunk keeps its copied values. The next chunk opened takes
       the new ones.
   * - Register write and a chunk opened in the same cycle
     - The chunk takes the old value.
   * - ``CTRL`` write with RESTART while ``STATUS.IDLE`` is 0
     - ``apb_pslverr``, and ``CTRL`` is left as it was.
   * - Parity error and the verdict of the same pass
     - As given under Parity errors.
   * - Order and framing errors in one chunk or one beat
     - Both flags are set. The beats are added as received.
   * - A replay queued while a chunk is open
     - The replay follows that chunk's last beat into the lanes, or goes
       ahead of it if it has sent no beat into the lanes yet.
   * - Two chunks retried
     - Both replays wait, and are sent in the order of their retry events.
       Retry events raised in the same cycle leave the order of their replays
       free.
   * - A FAILED verdict while another chunk is open
     - ``STATUS.HALTED`` is set. The open chunk runs to its end and is
       replayed if it is retried.
   * - Events of two chunks raised in the same cycle
     - Both are sent in consecutive cycles, in either order.
   * - A restart, a reset, a read or a second halting event and the halt
       cause fields
     - As given under Halt cause.
   * - DMA write and replay read of staging, upstream write and replay read
       of the hold buffer
     - Cannot meet, because a replay stops both inputs.

Resets
======

Each reset is synchronized into every clock domain that uses it by three
flops without an asynchronous clear, so both its assertion and its release
take effect on a clock edge. Every other flop has a synchronous reset from
these synchronizers, or none in the datapath. ``clk`` must run while
``rst_n`` is low, and both clocks must run while ``presetn`` is low.

.. list-table::
   :header-rows: 1
   :widths: 12 26 20 42

   * - Reset
     - Synchronized into
     - Minimum low time
     - Clears
   * - ``rst_n``
     - ``clk`` (core)
     - 8 ``clk`` cycles
     - Every core register, counter, buffer, queue and the sequencer
   * - ``presetn``
     - ``pclk`` (APB slave) and ``clk`` (core side of the handshake)
     - 4 ``pclk`` cycles and 8 ``clk`` cycles
     - The APB slave and both sides of the handshake

A shorter reset has an undefined outcome. The lengths are derived in the block
specification.

Core reset alone
----------------

The synchronized core reset rises on the third rising ``clk`` edge that
samples ``rst_n`` low. Transfers on the three streams can still take place up
to that edge, and the beats they carry are lost in the reset. From then until
the synchronized reset falls again:

* ``up_ready``, ``dma_ready``, ``dn_valid`` and ``evt_valid`` are 0. They fall
  in the same cycle as the logic behind them enters reset, so no stream port
  accepts or offers a transfer while that logic is in reset.
* A chunk being sent downstream stops at once, and open chunks, queued
  replays and queued events are lost.
* Every register returns to the reset value in the register map.
  ``STATUS.HALTED`` and its cause fields are cleared, every injection is
  disarmed and the signature count returns to 0. The signature store keeps
  its contents.
* An APB access completes with ``apb_pslverr`` and no effect. The APB side
  and the core side of the handshake keep running.

An APB access that is performed in the core just before the synchronized
reset rises, or just after it falls, completes normally (the reset then clears
the effect of a write performed before it). An access that overlaps either
edge of ``rst_n`` can therefore end with either outcome, but never in part.
After the reset ``CTRL.ENABLE`` is 0, and nothing moves on the streams until
you set it. The first chunk is then step 0 of round ``START_ROUND``, which the
reset sets to 0.

APB reset alone
---------------

While the synchronized APB reset is high, ``apb_pready`` stays 0, so the APB
port accepts no transfer while its logic is in reset. The access in progress
is abandoned on the APB side. An access that completes after ``presetn``
falls but before the synchronized APB reset rises completes as it would
without the reset, with its read data and ``apb_pslverr``. A register write
that the core side had already performed keeps its effect, and one that it had
not started is not performed. A write takes a single core cycle and is never
done in part. Core registers, counters and traffic on the streams and the
event port are not affected. The first access after the reset, even one that
starts in the first ``pclk`` cycle after ``presetn`` rises, waits until both
synchronized resets have fallen and is then performed.

Both resets
-----------

When both resets are asserted together, each acts as described above. The
unit is ready for traffic and register access once both synchronized resets
have fallen and ``CTRL.ENABLE`` has been set.

Test ports
==========

In functional mode you hold ``test_mode`` and ``scan_en`` low, and
``scan_out`` is then 0. For scan shift both clocks run at 100 MHz with
``test_mode`` and ``scan_en`` high. ``scan_in[i]`` feeds chain i and
``scan_out[i]`` shows its end. There are sixteen chains, each in one clock
domain, and chain 15 holds the ``pclk`` flops. The scan flops have an
inverting output, so a chain inverts its data once for each such flop that it
passes, and the shift simulation must allow for this. In ``test_mode`` the
reset synchronizers are bypassed, and each reset acts directly as the
synchronous reset of its domain, and every clock gate is open while
``scan_en`` is high. The chains are stitched by the layout flow, and in the
RTL ``scan_out`` is tied to 0.
