========================
Kelvin-ARU design review
========================

The block specification was reviewed before design work, with findings R1 to
R11, and a second reading of the plan gave cases 1 to 6. The plan of the
compact derivative (release 1.5) was reviewed before its first layout, with
findings D1 to D4. Each row gives the
failing case as it stood in the plan, its severity, the fix now in the
specification or the reason for none, and the test or run that checks it.
This table names where each row is checked and does not record results,
which are kept in runs/.

Design review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The lanes read staging bank B for chunk N+1 while the DMA still writes
       it, and single-port macros drop the rate to 128 beats in 145 cycles.
     - high
     - Staging is write-through. The lanes take local beats from a four-beat
       FIFO, staging is read only by replays, and full rate is promised for
       chunks of 32 beats or more.
     - ``+test=workload`` at 128 beats, ``+test=ring`` at 32 beats
   * - R2
     - A verdict and an order error of another chunk fall due in one cycle on
       a port without ready, and one is lost.
     - high
     - Exactly one event per verdict, with order and framing as flags in it,
       and a queue of four for the extra parity event.
     - ``+test=ring``
   * - R3
     - At ``RETRY_LIMIT`` 0 a flagged chunk never frees its slot, and at 2 a
       replay reads a bank that was already refilled.
     - high
     - A slot is given back only at the final verdict, clean or flagged at
       the limit.
     - ``+test=inject`` at 0 and 3, ``make model`` (sequencer at 0 and 2)
   * - R4
     - A core reset clears the acknowledge of an APB write before ``pclk``
       sees it, and the write is done twice or a read is torn.
     - medium
     - The core side of the handshake is reset by ``presetn``, answers with
       an error while the core is in reset, and holds acknowledge and data
       while the request is high.
     - ``+test=reset_core``
   * - R5
     - A ``CHUNK_SIZE`` write in mid-traffic gives two open chunks two
       lengths, and both flag.
     - medium
     - The chunk settings are copied when the DMA opens a chunk and travel
       with it.
     - ``+test=ring``
   * - R6
     - In a ring of two, both units send step 0 with ``up_ready`` low and
       stop once their output buffers fill.
     - high
     - None inside the block, because a chunk buffer written and read every
       cycle is beyond the single-port macros. The link buffers two chunks.
     - ``make model`` (ring)
   * - R7
     - The next unit adds a flagged chunk as clean, and the later replay
       arrives out of order and misaligns every following chunk.
     - high
     - The link holds each chunk until its verdict, drops a retried chunk,
       takes the replay, delivers in ring order and takes the last step out
       of the reduce ring.
     - ``make model`` (ring)
   * - R8
     - With ``RING_SIZE`` 3 a store indexed by chunk id uses only 48 of 128
       entries.
     - medium
     - The store is indexed by a 7-bit count of chunks opened, and the chunk
       id is kept in the tag.
     - ``+test=ring`` (130 chunks at ``RING_SIZE`` 3)
   * - R9
     - A tree that reads the output port waits for ``dn_ready``, and the
       verdict comes at cycle 25.
     - high
     - The output tree reads the output buffer write, and the buffer carries
       parity checked at the port.
     - ``+test=backpressure``, ``+test=inject``
   * - R10
     - About seventy small clock gates under an own trunk give more skew than
       the limit allows.
     - medium
     - About twenty gates, the stock builder from the pin with M5 wires and
       BUFx12, and the SRAM clock pins hung on the register tree afterwards.
     - Skew and insertion script of the clock tree run
   * - R11
     - A bump lattice that starts at the die corner puts half the bumps on
       the edge, and the drop exceeds 3%.
     - medium
     - The first bump is centred at (25 um, 25 um), M8 and M9 run at full
       width, and the lower straps keep their share within 0.5%.
     - First IR run

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At ``RETRY_LIMIT`` 2 a chunk retried twice is overtaken by two newer
       chunks, which fill the link's two-chunk buffer and hang the ring.
     - high
     - After a retry verdict no newer chunk opens until the retried chunk has
       given back its slot (final verdict, last beat out, parity window past).
     - ``make model`` (ring, and the parity-in-replay counterexample),
       ``+test=inject`` at 2
   * - 2
     - A parity error in the output buffer after a clean verdict is reported
       only after the bad beat has passed the link.
     - high
     - The link holds a chunk for ``PARITY_WINDOW`` (8) cycles after its last
       beat, every parity event falls within that window, and the slot is
       kept until then.
     - ``+test=inject`` (output buffer, ``dn_ready`` held low),
       ``make model`` (ring)
   * - 3
     - The link has no rule for a failed chunk, so it either passes a bad sum
       on or waits for a replay that never comes.
     - high
     - The link discards a failed chunk, the unit halts, and software
       restarts the ring with ``CTRL.RESTART``.
     - ``+test=inject`` at 0, ``make model`` (ring)
   * - 4
     - Port budgets counted from the clock pin ignore the link layer's clock
       latency, so a long input path signs off clean after the tree is built.
     - medium
     - Already handled by the constraints. Every port budget is set with
       ``at_mean_arrival``, which counts the outside delay from the mean
       clock arrival at the port registers of the built tree. The link
       layer's balanced latency is then accounted for at every corner, and
       the budgets stay as specified.
     - SDC ``at_mean_arrival``
   * - 5
     - An asynchronously asserted reset changes the inputs of synchronously
       reset flops inside their setup window, and a register write can load
       in part.
     - medium
     - Assertion and release are both synchronized by scan flops without a
       clear. Ready outputs fall with the synchronized reset, and a started
       register write finishes within the minimum reset length.
     - Synchronized reset assertion, ``+test=reset_apb``,
       ``+test=reset_both``
   * - 6
     - Every unit of a ring retries its step-0 chunk while its step-1 chunk
       is open, and each waits for the other's replay.
     - high
     - A queued replay goes ahead of an opened chunk that has admitted no
       beat, and that chunk's local beats stay in the FIFO.
     - ``make model`` (ring, simultaneous retries), ``+test=inject``

Compact derivative review
=========================

The plan of the compact derivative (doc/plan.rst, Compact derivative) was
reviewed before its outline was frozen.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The block's limits hold a ceiling on the die area, not the outline, so
       a derivative could be signed off against the block's ceiling alone, and
       a frozen check that keeps the pins or the outline fails on the new
       outline by design.
     - low
     - Both ceilings apply: the derivative's configuration includes the
       block's limits and its own (die area at most 28,250 um2) unchanged.
       The ``[frozen]`` table starts from the 1.2 layout and keeps the ports
       and the pin order (edge and order), which sign-off compares across the
       two outlines; pin shapes, outline and the M8/M9 shapes are new.
     - The derivative's whole sign-off run (``make compact-signoff``)
   * - D2
     - Spare flip-flops with tied inputs sit on no scan chain, so full scan
       and the chain lengths break, and a spare flop's clock pin floats or
       needs new clock wiring for a metal fix.
     - high
     - Spare flops are scan flops on ``clk`` with the data input tied to the
       group's tie cell, placed before the chains are stitched and before the
       tree is built, so that they join the core chains and the scan-enable
       tree and are clocked by a leaf of the tree.
     - Shift simulation through all 16 chains and the chain check on the
       derivative's layout (``make compact-checks``: ``scan-shift``,
       ``scan-order``, ``spare-table``), sign-off's equivalence check
   * - D3
     - Rounding the core up to 245 row pairs, as a target-driven floorplan
       does, gives 59.9% and misses the 60% starting utilization.
     - medium
     - The derivative keeps 244 row pairs (die 204.12 x 136.08 um, 60.4%
       planned), and the floorplan stage stops if the netlist needs more than
       two pairs over that.
     - The utilization check (``check-utilization`` with ``--at-least``
       60%), sign-off's die area goal
   * - D4
     - The band between the hold and staging macros loses about a quarter of
       its height, so the lane array, left in it, packs about 1.4 times
       denser and its wires overflow.
     - medium
     - A trial placement and global route on the planned outline, with the
       block's macro arrangement, decides before the outline is frozen: the
       placer put the lane array west of the band, beside the upstream input
       that feeds it, and the band took the output tree. Global routing ended
       with no edge over its capacity, and the macro arrangement stays.
     - Trial run compact-1 (runs/compact-1.rst: congestion, overflow and
       density map)

Metal revision review
=====================

These findings on the plan of the metal revision (doc/plan.rst, Metal
revision of the derivative) were fixed before its layout. The bits' own logic
held in every collision case worked through (restart with a halt in one
cycle, both terms in one cycle, a halt while halted, each reset alone, the
first cycle after each reset), since both bits come from the same terms as
``halted``'s next state.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A spare flop chosen only so that its leaf is not late against its
       sources fails hold on the read path that it launches, since the read
       data register's leaf may be later still. The plan had no parasitics
       between the connection and the detailed route, and left out the
       ``BUFx2`` that each group holds as a delay.
     - medium
     - The ECO stage computes each candidate flop's window from the FF
       arrivals of its sources and its sink, with 10 ps of margin on both
       sides, and prints it before it chooses. It times the new paths on the
       global routes and stops before the detailed route if one keeps less
       than 9 ps; the group's ``BUFx2`` or an inverter pair is the delay
       where the window is empty (not needed here). The whole layout is
       extracted and timed after the route.
     - The stage's window report and global-route timing
       (``make compact-eco-layout``), ``make compact-eco-timing``, sign-off's
       hold at FF
   * - E2
     - A ``STATUS`` read loads the read data register while ``HALTED`` is 0,
       and the APB side samples it for tens of core cycles. A term joined at
       the register's D pin would change bit 5 or 6 under that sample when a
       halt lands, so software could read a cause at 1 with ``HALTED`` at 0.
     - medium
     - Each bit's read term joins the read value at the input of the load
       selection (the ``AO332`` input that carries the register value), so
       the register holds what it loaded.
     - Testbench cases with a ``STATUS`` read in flight when a halt lands and
       during an APB reset (``make compact-eco-bench``), sign-off's bench on
       the revision's netlist
   * - E3
     - A fresh synthesis of the patched copy could put the new registers
       behind a clock gate, with their RTL names and true polarity, while the
       layout uses spare flops on ``clk`` with spare names, so the compare
       points of read data bits 5 and 6 could fail or stay undecided.
     - medium
     - The patch writes the registers as the layout builds them, on ``clk``
       in every cycle with an explicit hold term, storing the true value.
       Synthesis gives two plain flops, and the rtl check compares the final
       netlist with the patched RTL as well.
     - Sign-off's equiv and rtl checks on ``kelvin_aru_compact_eco``, with
       their unproved points listed in the release record
   * - E4
     - Timing only the new paths misses old paths moved by the change: a
       clock leaf wire moved by the router shifts its arrival and breaks an
       old hold path, and the tapped nets gain pins and wire on drivers that
       cannot be resized.
     - medium
     - No clock net is touched or rerouted. Every routed net that the patch
       does not change is held in the detailed route, so the router moves no
       neighbour. Each tapped net gains one short branch. The whole layout is
       extracted and timed in both modes at SS and FF after the route, and
       every endpoint that loses more than 1 ps must have its worst path
       through a patch net.
     - The stage's count of rerouted nets, ``make compact-eco-timing``,
       sign-off's timing, slew and capacitance checks and its
       ``nets_rerouted`` goal
   * - E5
     - ``STATUS`` takes several ``pclk`` cycles to read, so a port-level
       testbench cannot compare ``HALTED`` with the two bits in every cycle,
       and on the netlist the bits carry spare names.
     - low
     - The every-cycle assertion stands in the unit testbench of the patched
       RTL, and the top-level testbench reads ``STATUS`` after each collision
       case.
     - The unit testbench and the top-level testbench on the patched RTL
       (``make compact-eco-bench``), the top-level testbench on the revision's
       netlist in sign-off's bench and gatesim checks

Verdict latency review
======================

These findings on the plan of the verdict latency fix (doc/plan.rst, Verdict
latency fix on the 1.0 GHz block) shaped the patch. The three acceptance
conditions apply to a chunk's last beat alone, so that every other beat keeps
the flow control of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A replay held until every accepted beat of an unstarted chunk has
       entered the lanes deadlocks or interleaves two chunks. Step 1,
       ``CHUNK_SIZE`` 17, an error injected in chunk N: the DMA has opened
       N+1 and its local beats 0 to 3 wait for upstream partners that the
       link still holds. The retry closes the ports, and a replay that waits
       for those beats never starts. Under back pressure N+1's upstream beats
       0 to 2 are let in and beats 3 to 16 refused, so N+1 never ends, or the
       replay starts inside it and N+1 takes in N's replayed sums.
     - high
     - The bound starts only at a chunk's last beat. A replay waits only for
       a chunk whose last beat has been accepted, which is admitted while
       the replay waits. A chunk only partly accepted waits behind the replay
       with its ports closed, as before.
     - Testbench runs with a next chunk of 1, 17 and 128 beats partly or
       wholly queued when the retry is requested, with its upstream on time
       and late, each checking for a hang, the downstream order and clean
       chunks staying clean (``make eco3-bench``)
   * - L2
     - A step-0 chunk's last local beat waits behind an earlier chunk whose
       upstream the link holds back. ``RING_SIZE`` 2, ``CHUNK_SIZE`` 2,
       ``dn_ready`` high: the local FIFO holds step-1 chunk N-1's beats and
       step-0 chunk N's beats, N's last beat is accepted, and the link
       releases N-1's upstream 20 cycles later, so N's verdict comes about
       37 cycles after its last beat.
     - high
     - A step-0 chunk's last local beat is accepted only when no upstream
       chunk opened before it still has upstream beats to come.
     - Testbench runs with late upstream before step-0 chunks of 1, 2 and 4
       beats (``make eco3-bench``)
   * - L3
     - Counting queued beats on both input paths stalls the last beat of
       every chunk at full rate. At the ready decision for upstream beat 31
       of a 32-beat step-1 chunk, counting local beat 31 and N+1's beats 0 to
       2 besides the upstream beat ahead asks for six free entries where about
       three are free, so the last beat waits about three cycles in every
       chunk (about 914 beats per 1000 cycles).
     - medium
     - Entries are counted once per lane beat, for the last beat and the
       beats ahead of it on the path that carries the chunk. The step-0 count
       also takes the entries returned by the previous and the current
       downstream transfer, without which every step-0 chunk cost one lane
       cycle at full rate (999 beats per 1000 cycles in the workload run, 989
       in the ring run's 32-beat chunks). doc/interface.rst gives the
       full-rate count.
     - The workload run's throughput goal (1000 beats per 1000 cycles) and
       port latency, the ring run's 32-beat rate, and the count in
       doc/interface.rst
   * - L4
     - ``LANES`` 8 is let off the 24-cycle bound. Step 0, ``dn_ready`` high:
       the last local beat is accepted with three beats ahead at two cycles
       each, so the sum reaches 26 cycles.
     - medium
     - The bound is required at both ``LANES`` values. At ``LANES`` 8 a
       step-0 chunk's last local beat is accepted with at most one beat
       queued ahead of it, and none while a beat is in flight.
     - The back-pressure sweep at 300 seeds at ``LANES`` 8 as well as 16
       (``make eco3-sweep``), and the sums in doc/interface.rst
