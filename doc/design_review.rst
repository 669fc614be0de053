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
