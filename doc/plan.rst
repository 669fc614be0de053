===============================
Kelvin-ARU block specification
===============================

Kelvin-ARU is a checksum-verified all-reduce unit. One unit sits at each
scale-up link port of the accelerator. It adds an upstream partial sum to the
local contribution, sixteen BF16 elements a beat, and sends the sum
downstream at one beat per cycle of a 1.0 GHz core clock. Three checksum
trees watch the upstream input, the local input and the output. At the end of
each chunk the verdict unit compares the output checksum with the sum of the
two input checksums. It passes the chunk or asks for a retry, in which case
the sum is computed again from the held inputs and sent once more.

The block is one flat ASAP7 level, ``kelvin_aru``, of about 59,400 standard
cells and fourteen SRAM macros. The ports, registers and event rules are
given in doc/interface.rst. The lane arithmetic, the checksum and tolerance
formats and the proof that a clean chunk never flags are given in Checksum
and tolerance (doc/checksum.rst).

Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Unit
     - Modules
     - Function
   * - Upstream input
     - ``aru_up_input``
     - Input register, two-entry skid buffer, order and framing checks
   * - DMA input
     - ``aru_dma_input``
     - DMA input register, skid buffer, four-beat local FIFO, staging writes
   * - Staging
     - ``aru_staging``
     - Two banks of local beats, read only by replays
   * - Hold
     - ``aru_hold``
     - Two slots of received upstream beats, read only by replays
   * - Lane array
     - ``aru_lane_array``, ``aru_bf16_add``
     - ``LANES`` BF16 adders in three stages
   * - Checker
     - ``aru_checker``, ``aru_checksum_tree``, ``aru_accumulator``,
       ``aru_ext_add``, ``aru_tolerance``
     - Three checksum trees, accumulators, tolerance, verdict arithmetic
   * - Output buffer
     - ``aru_out_buffer``
     - Eight entries with parity, the only place that ``dn_ready`` reaches
   * - Verdict
     - ``aru_verdict``
     - Event codes, event queue, replay counts, signature writes, counter
       pulses
   * - Sequencer
     - ``aru_sequencer``
     - Ring order, slots and banks, credits, replay queue
   * - Signature store
     - ``aru_sig_store``
     - 128 entries of checksums and tags, read over APB
   * - Registers and crossing
     - ``aru_apb_slave``, ``aru_apb_bridge``, ``aru_regfile``
     - APB4 slave on ``pclk``, handshake into ``clk``, registers, counters,
       error injection
   * - Infrastructure
     - ``aru_reset_sync``, ``aru_sync``, ``aru_clock_gate``,
       ``aru_sram_128x64``, ``aru_sram_256x64``, ``aru_pkg``
     - Reset synchronizers, bit synchronizers, clock gates, SRAM wrappers,
       shared constants

An upstream beat enters the input register at the west edge. At the same edge
the matching local beat is taken from the head of the local FIFO, and the two
enter the lane array together. This is called admission, and it happens only
when an output buffer entry is free for the sum. The sums flow east into the
output buffer, which drives the downstream port.

Staging is write-through. Each local beat goes from the DMA input register
both into its staging bank and into the local FIFO, and the lanes take their
local operand from the FIFO. Each upstream beat goes from the input register
into its hold slot. The upstream tree reads the admitted upstream operand, the
local tree reads the DMA input register as each local beat arrives, and the
output tree reads each sum as it is written into the output buffer, which
never waits for ``dn_ready``. A fault in the lanes, the pipeline or the SRAMs
therefore changes the output checksum alone. A fault in the output buffer is
caught by its parity, checked as each beat leaves. No input port reaches an
SRAM pin in the cycle in which it arrives.

Pipeline
========

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - 0
     - Upstream beat into the input register, local beat at the FIFO head,
       admission
   * - 1 to 3
     - Lane adders: align, exact add, normalize and round to nearest even
   * - 4
     - Sum written into the output buffer and read by the output tree
   * - 5
     - First downstream transfer
   * - 5 to 7
     - Output tree, three stages
   * - 8 and 9
     - Accumulator drain
   * - 10 and 11
     - Even and odd partial sums added
   * - 12 and 13
     - Input checksums added and subtracted from the output checksum
   * - 14
     - Difference compared with the tolerance, checker result
   * - 15
     - Verdict event on ``evt_valid``

The port latency is the input register, three adder stages and the buffer
write, 5 cycles against the bound of 8. This leaves 3 cycles, which the design
keeps in reserve for timing repair. At ``LANES`` 8 each beat takes two
admission slots (lower eight elements, then upper eight), the upper half is
written one cycle later, and the latency becomes 6.

The verdict budget counts from the admission of the last beat: 4 cycles to the
output buffer, 3 in the output tree, 2 to drain the accumulator, 2 to add the
even and odd partial sums, 2 to subtract the input checksums and 1 to
compare. That is 14 cycles to the checker result, and the event register puts
the event on ``evt_valid`` at cycle 15, against the bound of 24. The 9 cycles
left over cover the event queue (at most 3 cycles, see Buffer sizes) and
leave 6 cycles for timing repair. The budget does not depend on
``dn_ready``, because the output tree reads the buffer write.

Every accumulator is a two-stage extended-format adder, because a one-cycle
floating-point add cannot be closed safely at 1 GHz. Beat k of a chunk goes to
partial sum k mod 2, which gives each partial two cycles per add, and the two
partials are added when the chunk ends. The formats are given in Checksum and
tolerance.

Buffer sizes
============

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Buffer
     - Depth
     - Set by
   * - Output buffer and credits
     - 8
     - Credit loop at one beat per cycle
   * - Upstream and DMA skid buffers
     - 2
     - Registered ready outputs
   * - Local FIFO
     - 4
     - Registered ``dma_ready`` and the local lead over upstream
   * - Event queue
     - 4
     - Two slots, two events per pass
   * - Replay queue
     - 2
     - One per slot

Output buffer and credits
-------------------------

A beat reserves an output buffer entry when it is admitted in cycle 0. It is
written in cycle 4 and leaves in cycle 5 at the earliest. The freed credit is
registered and can serve an admission in cycle 6. Because ``up_ready`` is a
registered output, the decision to accept a beat is taken one cycle before
the transfer, and one more beat can arrive into the skid buffer after
``up_ready`` falls. To admit one beat per cycle with ``dn_ready`` high, the
buffer must therefore hold 5 beats in flight, 1 beat for the credit return,
1 for the registered ready and 1 for the late beat, which is 8 entries. The
same count makes ``up_ready`` fall while an entry is still free for the beat
that can follow. An accepted upstream beat then never waits for a credit,
and the verdict bound holds whatever ``dn_ready`` does. Each entry holds 256 data
bits, the 8-bit chunk id, the last flag, the slot and parity.

Skid buffers
------------

``up_ready`` and ``dma_ready`` come from flops, and a sender sees a change one
cycle late. When admission stops, the input register holds its beat and one
more beat can already be on its way. Two skid entries hold these two beats
without a bubble when admission resumes.

Local FIFO
----------

The FIFO space loop is three cycles long. A pop in cycle t frees a place,
``dma_ready`` rises in cycle t + 1, and the beat that then transfers is
written from the DMA input register into the FIFO in cycle t + 2. Three beats
cover this loop at one beat per cycle. The fourth lets the local beat reach
the FIFO head one cycle before the upstream beat that it pairs with, which the
registered ``up_ready`` needs. The DMA can then run up to four beats ahead of
the lanes.

Chunk length for full rate
--------------------------

A chunk gives back its slot when its final verdict is out and its last beat
has left the buffer with ``PARITY_WINDOW`` cycles after it. If the last beat
of chunk N is admitted in cycle L, its verdict comes in cycle L + 15 and the
parity window ends in cycle L + 13 at the earliest. The slot is free in
cycle L + 16. The first local beat of chunk N + 2 can then be accepted,
written into the FIFO in cycle L + 17 and admitted in cycle L + 18. In the
meantime chunk N + 1, of C beats, fills the lanes from cycle L + 1 to
cycle L + C. No bubble appears when L + C + 1 is at least L + 18, that is
C of 17 or more if every step takes its earliest cycle. The specification
promises one beat per cycle for chunks of 32 beats or more, which leaves 15
cycles of margin for back pressure and for a verdict that waits in the event
queue. Because the two slots alternate, the rule is the same whether
``RING_SIZE`` is 2 or 8.

Event queue
-----------

A chunk holds its slot for at least 17 cycles a pass (one cycle into the
FIFO, 15 to the verdict and one to give the slot back), and each pass raises
at most two events, the verdict and one parity event. After a slot has
raised its events, its next verdict is at least 15 cycles away. The two slots
can therefore raise at most four events before the queue drains one per
cycle, and a queue of four entries never overflows. An event waits at most
three cycles, which puts the latest verdict event at cycle 18.

Replay queue
------------

At most two chunks are open, one in each slot, and each can wait for one
replay. Two entries are enough.

Memories
========

Every macro is single-ported and stands behind a wrapper (``aru_sram_128x64``
or ``aru_sram_256x64``). Read data appears one cycle after the edge at which
chip enable is high. The macro sizes are taken from the kit's abstracts
(16.72 by 21.6 um for ``fakeram7_128x64``, 16.72 by 42.0 um for
``fakeram_256x64``), and every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 16 32 18 18

   * - Buffer
     - Macros
     - Organization
     - Written by
     - Read by
   * - Staging
     - 8 x ``fakeram7_128x64``
     - Two banks of four macros side by side, 256 bits by 128 beats each, one
       bank a chunk, address = beat
     - DMA input register
     - Replays only
   * - Hold
     - 4 x ``fakeram_256x64``
     - Four macros side by side, 256 bits by 256 words, address =
       ``{slot, beat[6:0]}``
     - Input register
     - Replays only
   * - Signature store
     - 2 x ``fakeram7_128x64``
     - 128 entries of 128 bits, indexed by a 7-bit count of chunks opened
     - Verdict unit, once a pass
     - APB

Staging and hold are written only in normal traffic and read only in a
replay, and a replay stops both inputs. No macro therefore sees a read and a
write in one cycle. The signature store is written once a verdict, and an APB
read that meets the write waits one cycle. The store is indexed by the count
of chunks opened rather than by the chunk id. Every entry is then used whatever
``RING_SIZE`` is, and a replay rewrites its own chunk's entry.

Sequencer, ring order and replay
================================

The sequencer owns the two slots. A slot is a staging bank and a hold slot of
the same number, taken together by a chunk when the DMA opens it with its
first local beat. Its tables hold, per slot, the chunk id, the signature
index, the copied ``CHUNK_SIZE``, ``RING_SIZE``, ``RING_POS`` and
``RETRY_LIMIT``, the replay count, the verdict state and the parity window
counter. The replay queue holds slot numbers in the order in which their
retry events are raised, slot 0 first when both are raised in one cycle. The
ring order, the rules for opening a chunk, the replay order and the release of
a slot are the observable rules in doc/interface.rst, and are not repeated
here.

Three of those rules keep a ring of units from deadlocking or passing a bad
sum:

* After a retry verdict no newer chunk opens until the flagged chunk has
  given back its slot. Without it, a chunk retried twice at ``RETRY_LIMIT`` 2
  can be overtaken by two newer chunks that fill the link's two-chunk buffer.
  Waiting for the final verdict alone is not enough: the ring model found a
  parity error in the window of a clean replay that asks for one more replay
  after a newer chunk has already opened.
* A queued replay goes ahead of an opened chunk that has not yet admitted a
  beat. Without it, two units that retry their step-0 chunks at the same time
  each wait for the other's replay.
* A slot is kept for ``PARITY_WINDOW`` (8) cycles after the chunk's last beat
  leaves. A parity event always falls within that window, and a link that
  holds the chunk that long never passes a bad sum on.

A FAILED or PARITY_FAILED verdict sets ``STATUS.HALTED``, which stops new
chunks until software restarts the ring. The link rules that go with these
are given in doc/integration.rst. The ring and the sequencer are model-checked
by ``make model`` (``model/murphi/ring.m`` and ``model/murphi/sequencer.m``).

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Clock
     - ``func``
     - ``shift``
     - Use
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - Core, enters at the southwest corner
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB slave and chain 15, asynchronous to ``clk``

The clock uncertainty is 30 ps for setup and 10 ps for hold in both modes.
Beyond that, the layout keeps at least 8 ps of hold slack at FF inside the
block, because flat timing at the chip top reads a block's internal hold 4 to
6 ps worse than the block alone. The flow repairs hold to 9 ps on parasitics
from the same extractor as sign-off, which leaves the 8 ps in sign-off's
timing.
The only crossing between the clocks is the APB handshake. The request and
the acknowledge each pass a two-flop synchronizer, the address, data and
strobe holding registers are stable while the request is high, and the read
data and error are stable while the acknowledge is high. These paths are
constrained with a maximum delay of 1.0 ns without clock latency and have no
hold check.

Each reset passes a three-flop synchronizer of plain flops in each domain
that uses it (``aru_reset_sync``). Assertion and release are both
synchronous. The synchronizers are therefore scan flops like every other, and no
asynchronous clear reaches the input of a synchronously reset flop. The
outputs are ``core_rst`` (``rst_n`` into ``clk``), ``apb_rst`` (``presetn``
into ``pclk``) and ``bridge_rst`` (``presetn`` into ``clk``, for the core side
of the handshake). Every other flop has a synchronous reset from these, or
none in the datapath. The ready and valid outputs are ANDed with the inverted
synchronized reset and fall in the same cycle as the logic behind them
enters reset. Every clock gate is enabled while its domain is in reset,
because its flops must capture the reset.

Reset lengths
-------------

A reset is held low until its synchronized version is asserted in every
domain it drives, and then long enough for the logic to clear. An
asynchronous edge can fall just after a clock edge and lose one cycle in
sampling, and the synchronizer adds three. Four cycles of a domain are
therefore needed before its reset is sure to be asserted.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - Derivation
     - Minimum
   * - ``rst_n``
     - 4 ``clk`` cycles to assert ``core_rst``, then 4 cycles in reset. One
       of these is needed by every synchronously reset flop and clock gate,
       and three are margin.
     - 8 ``clk`` cycles
   * - ``presetn``
     - 4 ``pclk`` cycles to assert ``apb_rst``. This lowers the request on
       the ``pclk`` side before ``presetn`` rises, and hence before
       ``bridge_rst`` is released. The core side then never sees a request
       from before the reset. In ``clk``, 4 cycles to assert ``bridge_rst``
       and 4 in reset as for ``rst_n``, which also lets a core-side register
       write that had started finish in its single cycle.
     - 4 ``pclk`` cycles and 8 ``clk`` cycles

At the nominal clocks the ``presetn`` minimum is 40 ns, set by ``pclk``.

Test
====

Every flop is on a scan chain. The kit's scan flop (``SDFHx*``) has no reset
pin and only an inverted output. The RTL therefore uses synchronous resets
throughout, and the chains invert. There are sixteen chains, each in one clock
domain, with the ``pclk`` flops on chain 15 and the ``clk`` flops spread over
chains 0 to 14. No chain ends on the first stage of a synchronizer. The
chains are stitched by location after placement, so that placement sees
them, and ordered again once the clock tree is built. Flops on one clock leaf
then follow each other, so a shift path crosses between leaves only where a
leaf's group ends, and few shift paths need hold delay. Each ``scan_out`` bit
is gated by ``scan_en`` and is constant in ``func``.

In ``test_mode`` the reset synchronizers are bypassed, and each reset acts
directly as its domain's synchronous reset under the control of scan capture. Each
clock gate (``ICGx1_ASAP7_75t_L`` behind ``aru_clock_gate``) takes
``test_mode`` and ``scan_en`` together on its scan enable and is open
during shift. There is one gate for each unit or buffer group of at least 32
flops, about twenty in all, because the tree builder balances many small
gated branches poorly.

Floorplan
=========

Outline
-------

The die is a 3:2 rectangle, long side east to west along the data flow. Its
core is sized so that the standard cells, with scan flops and taps, and the
fourteen macros fill 52% of it:

   core area = (cell area + macro area) / 0.52, width = 1.5 x height

The macro area is 10 x 361.15 um2 plus 4 x 702.24 um2, which is 6,420.5 um2.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 20 22

   * - Basis
     - Cell area
     - Core area
     - Core (W x H)
     - Status
   * - Plan estimate
     - 7,000 um2
     - 25,809 um2
     - 196.8 x 131.2 um
     - Estimate
   * - Synthesis at RTL freeze (``LANES`` 16)
     - 8,440 um2, taken as 9,453 um2 with scan and taps
     - 30,561 um2
     - 215.19 x 142.02 um
     - Frozen

The synthesized cell area is multiplied by 1.12 for the scan flops and taps
that the layout adds. The core is rounded up to whole row pairs (263 pairs of
0.27 um rows) and the die adds a 2.16 um margin on each side, which gives a
die of 219.51 x 146.34 um. The outline is frozen at RTL freeze and never
grows: the floorplan stage keeps those 263 row pairs and stops if the netlist
no longer fits them at 52%. The macro figures rest on the kit's abstracts and
are estimates.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Region
     - Contents
   * - West edge, middle
     - Upstream input register, skid buffer and upstream tree
   * - Northwest, flush with the north edge
     - The four hold macros in two mirrored pairs, pin edges facing a shared
       channel
   * - South, centre
     - The eight staging macros, two rows of four in mirrored pairs, above a
       band of at least 14 um that holds the DMA input register and the
       local tree, with the DMA pins below it
   * - Centre toward the east
     - Lane array and output tree, between staging and hold
   * - East edge
     - Output buffer and the downstream pins
   * - Northeast, flush with the north edge
     - The two signature macros, the verdict unit and the sequencer
   * - North, centre
     - APB slave, register file, event and scan pins

The macro pins are on their west edge, and macros are placed as R0 or MY only.
A channel of at least 8 um is left between macros whose pin edges face each
other, and soft blockages keep logic out of the channel mouths. Signals route
on M1 to M7, and M8 and M9 carry power.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Edge
     - Pins
   * - West
     - ``up_*``
   * - East
     - ``dn_*``
   * - South
     - ``dma_*``
   * - North
     - ``apb_*``, ``pclk``, ``presetn``, ``evt_*``, ``scan_*``, ``test_mode``
   * - Southwest corner
     - ``clk``, ``rst_n``

Port cells
----------

Every signal port has one cell of its own at its pin: a ``BUFx4`` after each
input and before each output, the scan port buffers, and the root buffer of
the clock tree on ``clk`` and ``pclk``. The flow places each on the free site
nearest its pin and fixes it before timing repair, so that the net between
pin and cell is a few microns long and the wire behind the cell is seen and
repaired by the flow's own timing. A top that times the block through its
model then sees the routed load at each pin as the model gives it.

A pin lies on the die edge and the core starts 2.16 um inside it. A port
cell stands in the first free site of the row nearest its pin, after the
row's end cap (0.108 um) and beside the port cells of neighbouring pins. The
pins stand 0.34 to 0.43 um apart, about one ``BUFx4`` width (0.378 um), so
the cells of one edge fill one or two rows at the core edge, and a cell lies
about 2.16 + 0.108 + 0.378 + 0.27 = 2.9 um from its pin.

The bound follows from the timing model. It holds the pin's net as a lumped
load, which the release 1.0 layout showed to cost about 0.44 ps of hold
accuracy for each fF of wire (6.1 ps for 14 fF at a DMA pin). The model check
allows 1 ps of hold optimism, so the net may carry about 2.3 fF, which is
12 um of wire at 0.19 fF/um. The flow therefore places each port cell within
10 um of its pin (``port_cell_reach``), more than three times the 2.9 um that
the rows need, and stops if no site is free within it. The floorplan and scan
check holds every port cell of the placed layout to the same 10 um, and the
routed layout with its clock root buffers too.

Clock tree
==========

``clk`` enters at the southwest corner, where the chip's clock spine taps in
beside the link PHY. The lane array, the trees and the output stage lean
east, and the farthest sinks (the signature macros) are about 330 um away
along the routing. The tree is built by the stock tree builder from the pin,
with clock wires estimated on M5 and BUFx12 buffers. The fourteen SRAM clock
pins are taken off the net before the tree is built and hung on the register
tree afterwards, because a separate macro tree spreads their arrivals by more
than the skew limit. The tree must keep the insertion delay at or below
350 ps and the skew at or below 80 ps over every register and SRAM clock pin
at the slow corner, which a project script measures on the routed database
with extracted parasitics. An own trunk is tried only if the builder misses
the insertion limit. SLVT clock buffers count toward the 32% SLVT share.

The insertion delay is balanced with the link layer, and the port budgets
count from the mean clock arrival at the port registers (see
doc/integration.rst).

Power grid
==========

There is one supply, VDD and VSS, which enters only through bumps. The bumps
sit on a 50 um grid whose first bump is VDD, centred at (25 um, 25 um) from
the southwest corner of the die. The nets alternate in both directions. A
bump at column i and row j is VDD when i + j is even. Bumps of one net are
100 um apart along a row and 71 um apart diagonally. A bump is listed when
its centre lies inside the die. The frozen outline of 219.51 by 146.34 um
holds the twelve bumps of the table below, six on each net, the same twelve
as the plan's estimated outline.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 14 14 16

   * - Row
     - y (um)
     - x = 25
     - x = 75
     - x = 125
     - x = 175
     - VDD + VSS
   * - 0
     - 25
     - VDD
     - VSS
     - VDD
     - VSS
     - 2 + 2
   * - 1
     - 75
     - VSS
     - VDD
     - VSS
     - VDD
     - 2 + 2
   * - 2
     - 125
     - VDD
     - VSS
     - VDD
     - VSS
     - 2 + 2

M8 and M9 form a full-width mesh over the whole die, fed at the bumps, with
straps down to M5 and M2 and the M1 rails. Each IR source is a pad on the M9
straps under its bump, as wide as the bump, and the bump view and the IR
sources are written from the same bump table. The worst drop is expected at
the die corners farthest from a bump of the same net. The straps below M8
are sized to keep their own share of the drop within 0.5%.

The limit is 3% per rail at 1.25 times the peak-workload power. Static drop
is linear in the current, so the limit is held as 2.4% at the workload's own
power, at the slow corner. The peak workload runs every stream at full rate
with random BF16 data and every macro accessed each cycle, and the macros add
4 mW for each 256x64 and 2 mW for each 128x64, which is 36 mW in all. The
logic power comes from the workload run's activity. In a hierarchy the drops
of the levels add, and the chip shares its limit out between them. This block
keeps its drop within its own share and takes nothing from the level above.

Size
====

The block holds 59,387 standard cells at ``LANES`` 16, of which 12,134 are
flops, and 8,461 um2 of standard-cell area, as synthesized from the frozen RTL.
The first estimate of 50,000 cells left out most of the three checksum trees
and their accumulators, which take 53% of the cells and do not scale with
``LANES``. With ``LANES`` 8 synthesis gave 57,316 cells, only 4% fewer, and 8
lanes would miss the throughput goal, so ``LANES`` stays 16. A derivative
should start from the figures below, which are measured on the synthesized
netlist unit by unit (``make unit-size``).

.. include:: unit_size.rst

The layout adds about 10,000 cells to the synthesized count: the clock tree
(about 450 buffers), scan repeaters and the scan-enable tree (about 650),
port buffers, repair buffers, and the hold buffers, most of them on
functional paths into the output buffer and the DMA input. Taps and fillers
come on top. LVT is the base flavour, and SLVT is used only where slack needs
it, at most 32% of cells.

Speed grades
============

Release 1.4 adds a 1.1 GHz grade of the block for the accelerator's faster
bin: the function of release 1.2, synthesized and laid out afresh at a core
clock period of 909 ps, with every other target of this specification
unchanged and the same ports, pin shapes, pin order, outline, bump table and
M8/M9 grid as release 1.1, so that the chip top swaps it in without change.
The port budgets stay in ns and take a larger share of the shorter period.
``pclk`` and scan shift stay at 100 MHz. The constraints take the period of
``clk`` from ``CLK_PERIOD_PS`` (1000 ps where unset), and so do the bounds of
one core period on the reset inputs and the APB crossings, since their reason
is one cycle of ``clk``: a reset release must reach every first synchronizer
stage within it, and held APB data must settle before the synchronized
request that qualifies it can rise. Everything else in the constraints is
independent of the period.

What 909 ps leaves each class
-----------------------------

Each path class loses the 91 ps of the period at the same cell delays, since
every budget in the constraints is a fixed number of ps. The table starts
from the worst setup path of each class on release 1.2 (sign-off's timing of
the layout before the power recovery, which spent slack on purpose; 1.3 for
comparison) and subtracts 91 ps. The need is what the class must gain to keep
5 ps of setup slack at SS.

.. list-table::
   :header-rows: 1
   :widths: 24 9 9 11 9 38

   * - Class
     - 1.2 (ps)
     - 1.3 (ps)
     - At 909 ps
     - Need
     - How the path is made up on 1.2, and what gains it
   * - accumulation loop
     - 33.4
     - 35.6
     - -57.6
     - 63
     - clock-to-Q 72 ps, 23 cells 844 ps, fanout up to 30; the frozen
       pipeline fixes the loop. SLVT and sizing on the loop's cells: the
       synthesis at 909 ps maps the loop with SLVT from the start.
   * - lane array
     - 34.5
     - 35.6
     - -56.5
     - 62
     - clock-to-Q 88 ps, 25 cells 821 ps (3 full adders); SLVT and sizing,
       as above.
   * - checksum tree
     - 46.9
     - 35.6
     - -44.1
     - 49
     - clock-to-Q 86 ps, 26 cells 814 ps (5 full-adder or majority cells);
       SLVT and sizing.
   * - upstream inputs
     - 67.7
     - 37.5
     - -23.3
     - 28
     - budget 500 ps, 16 cells 347 ps, skew to the port reference -33 ps;
       SLVT on the input cone behind the fixed port cells. The port cells
       stay at the pins (doc/plan.rst, Port cells).
   * - ``dn_ready`` input
     - 42.4
     - 39.5
     - -48.6
     - 54
     - budget 550 ps, 6 cells 230 ps with one hold buffer of 34 ps, into the
       output buffer's clock gate enables, whose gate clock arrives 115 to
       118 ps before the mean (gate setup 36 ps). SLVT and sizing on the 6
       cells (about 40 ps), the hold buffer off this path where the 42 ps of
       hold slack on ``dn_ready`` allows, and the gates' clock taken later
       in the tree (useful skew) within the 80 ps skew target.
   * - DMA inputs
     - 160.3
     - 90.9
     - 69.3
     - none
     - budget 400 ps, 5 cells 240 ps.
   * - downstream outputs
     - 132.0
     - 103.4
     - 41.0
     - none
     - budget 550 ps, 5 cells 215 ps from the reset synchronizer.
   * - ``up_ready``, ``dma_ready``
     - 192.5
     - 101.0
     - 101.5
     - none
     - budget 400 ps.
   * - event outputs
     - 144.2
     - 93.5
     - 53.2
     - none
     - budget 450 ps.
   * - SRAM write, SRAM read
     - 393.6, 585.9
     - 299.7, 709.0
     - 302.6, 494.9
     - none
     - the SRAM views' own times do not change with the period.
   * - reset synchronizers
     - 561.9
     - 534.5
     - 470.9
     - none
     - the bound follows the period: 909 ps from a port arrival of 268 ps.
   * - APB crossing bound
     - 831.1
     - 766.6
     - 740.1
     - none
     - the bound follows the period.

The register-to-register classes need about 60 ps on paths of 23 to 26
cells, a quarter of a cell delay each. A SLVT cell is about a fifth faster
than its LVT twin at SS, so threshold flavour and sizing alone can give it:
synthesis at 909 ps estimates the netlist's worst path at +18 ps with 27.1%
of its cells SLVT, against +7 ps and 19.4% at 1000 ps (``make fast-synth``).
The layout's repair then swaps SLVT back to LVT where slack allows, as it
did in release 1.1 (11,090 SLVT cells synthesized, 5,256 routed), so the
routed share is expected well under the 32% limit. Macro places and the
floorplan stay as in release 1.1 unless the first layout shows a path class
limited by wire; none of the classes above is (their wire delays are under
20 ps). The clock tree stays the stock builder's with the SRAM clock pins on
the register tree; useful skew is used only for the ``dn_ready`` gate
enables, and only if sizing leaves them short.

Hold stays at 9 ps at FF after the last repair (the integration notes promise
8 ps at the chip top). Shorter cell delays shorten hold paths too, so the
grade is expected to take more hold buffers than 1.1 at the same margin.

Power and IR drop at 1.1 GHz
----------------------------

The estimate scales release 1.2's breakdown (runs/power-1.rst; workload
activity, SS): the specification's per-macro figures (36.00 mW) and the
leakage (2.94 mW, 1.81 of it the SRAM views') stay, and every dynamic part,
the SRAM views' clock-pin energy included, scales with the clock.

==============================  ===========  ===========
Part (mW)                       1.2, 1 GHz   1.1 GHz
==============================  ===========  ===========
SRAM, per-macro figures         36.00        36.00
SRAM views, dynamic             37.75        41.53
SRAM views, leakage             1.81         1.81
Cells, dynamic                  22.55        24.81
Cells, leakage                  1.13         1.6
Total                           99.24        105.8
==============================  ===========  ===========

The cells' leakage grows with the SLVT share: an SLVT inverter leaks about
six times its LVT twin at SS (38.8 against 6.2 nW), and the grade's
synthesis has 5,185 more SLVT cells than release 1.2's, about 0.5 mW. These
figures rest on the SRAM abstracts' views and are estimates.

The static drop was 2.199% at 99.24 mW (1.2) and 2.175% at 97.52 mW (1.3):
0.0136% for each mW that the logic saves, well under the mean 0.0222% per mW,
since the worst drop lies beside the SRAMs. Scaled with the mean, 105.8 mW
gives 2.34%; with the marginal figure, 2.29%. Either way the grade sits
within 0.1% of the 2.4% limit. What keeps it under, in this order:

1. The power recovery rule of release 1.3 (doc/power_recovery.rst) as a stage
   of the grade's flow: cells with setup slack to spare swap to RVT, with the
   same floors. On 1.2 it saved 1.72 mW and 0.023% of drop; at 909 ps fewer
   cells have slack to spare.
2. Denser straps below M8, if the routed grade still reads over 2.35% after
   the recovery. M8 and M9 stay as release 1.1's, since the bump view and the
   chip top's grid depend on them.

What the layout gave
--------------------

The first layout with the 1.1 flow unchanged but for the period
(runs/fast-1.rst) met 909 ps at sign-off with +32.5 ps of setup and +9.1 ps
of hold, with 16.4% of its cells SLVT, so no measure beyond synthesis at the
grade's period and the layout's own repair was needed: the floorplan, macro
places, grid, flavour policy and clock tree are release 1.1's, and
``flow/grades/fast.tcl`` sets nothing. Its tree builder left ``clk``'s root
buffer 15.8 um from the pin, beyond the port cell bound, which the tree stage
now corrects (runs/fast-1.rst). The grade as built, fast-2 (runs/fast-2.rst),
has +20.9 ps of setup at SS, +9.1 ps of hold at FF, 12.4% SLVT cells, a
starting utilization of 52.72% (as its netlist gives it on the frozen
outline) and 54.57% routed. Its workload power is 104.76 mW and its static
drop 2.33%, within the 2.29% to 2.34% estimated above, so neither the
recovery stage nor denser straps was applied; the drop keeps 0.07% to the
limit. These power and drop figures rest on the SRAM views and are estimates.

Compact derivative
==================

Release 1.5 adds a derivative for the next accelerator, which places its
eight units in smaller slots: the function of release 1.2 (the frozen RTL
with the counter clear patch, top module ``kelvin_aru``) at 1.0 GHz on a
smaller outline, signed off as ``kelvin_aru_compact``. It is a new synthesis
and layout, not an ECO. Every target of this specification holds unchanged
except the starting utilization, which is 60% instead of 52%, and the die
area, which the derivative's limits bound at 28,250 um2 on top of the
block's. The ports, clocks, modes, port budgets, edge assignment, pin order,
clock entry at the southwest corner, the bump rule and M8/M9 for power stay
as they are. The outline, the pin positions, the LEF abstract and the bump
view are new. The layout adds spare cells for metal-only fixes. The
derivative's settings are ``flow/grades/compact.tcl``, its build folder
``build/compact`` and its make targets ``compact*`` (mk/compact.mk); the
block's stage scripts serve unchanged but for the stitching stage, which
places the spare cells where a layout's settings ask for them.

Outline
-------

The 1.2 sources synthesized at 1000 ps give 8,464.8 um2 of standard cells
(``make compact-synth-same``: the netlist is byte for byte release 1.2's).
With the 1.12 allowance for scan flops and taps (9,480.6 um2) and the
6,420.5 um2 of macros, the core must hold 15,901.1 um2, which at 60% needs
26,502 um2. As for the block, the die is 3:2 and the core lies 2.16 um
inside it, on whole pairs of 0.27 um rows. Rounding to whole row pairs
decides the target here:

=========  ===================  =============  =============  ===========
Row pairs  Die (um)             Die area um2   Core area um2  Utilization
=========  ===================  =============  =============  ===========
243        203.31 x 135.54      27,557         26,111         60.9%
244        204.12 x 136.08      27,776.6       26,325.6       60.4%
245        204.93 x 136.62      27,997         26,541         59.9%
=========  ===================  =============  =============  ===========

The derivative keeps 244 pairs, rounded down from the 245 that the target
asks for, as the block kept its pairs: a die of 204.12 x 136.08 um with a
core of 199.80 x 131.76 um, 60.4% at the start and within the 28,250 um2
ceiling. 245 pairs would miss the utilization target, and 243 would leave
less room for the tree, the repair and the spares. The floorplan stage keeps
the 244 pairs and stops if the netlist needs more than two pairs over them.

Pins
----

Every port keeps its edge and its order (the pin table of the block); only
the positions follow the shorter edges. The 267 pins of each of the west
(``up_*``) and east (``dn_*``) edges are spread over the middle 80% of the
core height, 105.41 um from y = 15.34 to 120.74 um, one every 0.395 um (8.2
M4 tracks of 0.048 um), against 0.426 um (8.9 tracks) on the block. At the
block's spacing the 267 pins would need 113.6 um, 86% of the core height, so
they fit either way. A ``BUFx4`` port cell is 0.378 um wide, so the port
cells of one edge still fill one or two rows at the core edge, within the
10 um bound. The DMA pins stay under the staging macros, the APB, event and
scan pins between the hold and signature macros on the north edge, and
``clk`` and ``rst_n`` at the southwest corner at x = 3 and 5 um.

Bumps and static drop
---------------------

The bump rule of the block (a 50 um lattice, the first VDD bump centred at
25, 25 um, a bump listed when its centre lies inside the die) leaves the same
twelve bumps on the smaller die, six a net: columns at x = 25, 75, 125 and
175 um and rows at y = 25, 75 and 125 um. The top row's 16 um pads reach
y = 133 um, inside the 136.08 um die, and the east column's reach x = 183 um.
The derivative's own bump table is ``flow/grades/compact_bumps.csv``; the
power grid stage checks it against the lattice of the die and writes the IR
sources and the bump view from it.

The workload power is expected at about release 1.2's 99.24 mW (the
breakdown of runs/power-1.rst), since the netlist, the flow's flavour policy
and the clock tree rules are 1.2's; the spares add about 0.05 mW of clock-pin
power for 104 flops and a few uW of leakage. Release 1.3's figures give
0.0136% of drop for each mW of logic power (2.175% at 97.52 mW, 2.199% at
99.24 mW), so the derivative's power alone moves the drop by under 0.01%.
The same current now reaches the same six bumps a net over a die 13.5%
smaller: the point farthest from a VDD bump moves from 87.2 to 80.5 um away
(the southeast corner), and from a VSS bump stays 79.1 um (the southwest
corner). The drop is therefore expected at or under the block's 2.20%,
against the 2.4% limit at workload power (3% at 1.25 times it). These
figures rest on the SRAM abstracts and are estimates. If the first layout
reads over 2.35%, denser straps below M8 are the measure, as for the grade.

Clock
-----

``clk`` enters at the southwest corner as on the block. The farthest core
corner is 198.96 + 133.92 = 332.9 um away along the routing, against 360.5 um
on the block, so the tree's insertion delay can only shrink; the 350 ps and
80 ps limits at SS stand, measured by the project's own script.

Congestion and the lane array
-----------------------------

With the block's macro arrangement on the new outline the hold macros, flush
with the north edge, come down to y = 91.92 um, and the band between them and
the staging macros (top edge 62.54 um) shrinks from 39.60 to 29.38 um, a
quarter of its height. The density outside macros and channels rises from
about 42% (10,009 um2 of cells in 24,141 um2 on release 1.1) to about 50%.
A lane array kept in that band would pack about 1.4 times denser. The
data flow allows the lane array west of the band: its upstream operand comes
from the input register at the west edge and its local operand from the FIFO
in the DMA band below, and its sums go east to the output tree. A trial
placement and global route on the planned outline with the block's macro
arrangement (runs/compact-1.rst) showed the placer doing so: it put the lane
array in the west strip beside the upstream input, from the southwest to the
hold macros, and the band took the output tree. Global routing ended with no
gcell edge over its capacity, and at 15 edges over the router's derated
capacity against 26 on the 1.1 GHz grade; setup was +11.0 ps and hold +7.5 ps
at FF after its repair. The floorplan therefore keeps the block's macro
arrangement: the hold macros northwest, the signature macros northeast, the
staging macros south of centre above the DMA band, with the same channels
and gaps. The outline above was frozen after that trial.

Spare cells
-----------

About 1% of the cells are spares for metal-only fixes, in groups of twelve:
one ``TIELOx1``, two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, two
``AO22x1``, one ``BUFx2`` and two ``SDFHx1``, all LVT. The kit has no
multiplexer cell, so the ``AO22x1`` serves as one: with one select input
inverted by a spare inverter it is a two-input multiplexer. Every input of a
spare gate and the data input of each spare flop hang on the group's tie
cell, and the gate outputs drive nothing; a metal fix cuts the tie at the
pins it uses. The spare flops are scan flops on ``clk``: the stitching stage
places the groups right after global placement, so that the spare flops are
stitched into the fifteen core chains, take ``scan_en`` from its tree, and
are clocked by a leaf of the tree that is built next. Full scan, the tree
and the equivalence check then hold, and a metal fix that uses a spare flop
needs no new clock wiring. The spare gates and tie cells are kept from
repair; the spare flops are left free, since a kept flop stops the tree
builder. The groups stand on an 8 um lattice over the core, away from the
macros (4 um), the channels' soft blockages, the core edge (8 um) and the
lane array (the box of its registers between the 10th and 90th percentiles),
spread evenly over the free points. ``scripts/spare_table.py`` checks every
group on the routed layout (whole, placed, inputs tied, each spare flop on a
core chain with its clock from ``clk``'s tree) and writes the spare cell table
of the hand-off views.

Targets and sign-off
--------------------

Setup and hold at every corner in both modes, hold at least +9 ps at FF
(doc/integration.rst promises 8 ps at the top), scan shift at 100 MHz through
16 chains with the spare flops in them, clock insertion at most 350 ps and
skew at most 80 ps at SS (own script), SLVT at most 32% of the cells, static
drop at most 2.4% a rail at workload power, starting utilization at least 60%
(own script), port cells within 10 um of their pins, no overflow, no router
violation, and signals on M1 to M7 only.

``signoff/kelvin_aru_compact.toml`` includes the block's limits and the
derivative's unchanged, takes the 1.2 design, the derivative's synthesis,
the block's modes at 1000 ps and macros, the workload at 1.0 GHz and the IR
sources from the derivative's bump table. Its ``[frozen]`` table starts from
the 1.2 final layout and keeps the ports and the pin order, which sign-off
compares by edge and order across the two outlines; pin shapes, outline and
the M8/M9 shapes are new and are not kept.

Metal revision of the derivative
================================

Release 1.6 is the derivative's first metal revision, signed off as
``kelvin_aru_compact_eco``. It adds ``STATUS.HALT_FAILED`` (bit 5) and
``STATUS.HALT_PARITY`` (bit 6), which tell software whether a FAILED or a
PARITY_FAILED event halted the unit (doc/interface.rst gives the fields and
their collisions). The change is made on the routed database of release 1.5
with the derivative's spare cells: every cell, its master and its place,
fill included, stay as they are, and only routing metals and their vias
change. The 1.0 GHz block and the 1.1 GHz grade keep the function of release
1.2. The patch is ``eco/halt_cause.patch`` on a copy of the frozen RTL with
the counter clear patch; its benches are ``eco/halt_cause_bench.patch``. The
build folder is ``build/compact_eco`` and the make targets are
``compact-eco*`` (mk/compact_eco.mk).

Function and RTL
----------------

The verdict unit's halt request has two terms: a flagged result at the retry
limit (FAILED) and a parity event at the retry limit (PARITY_FAILED). The
patch brings both terms out of the verdict unit and keeps one register per
term beside ``halted`` in the sequencer. Each register takes its term in the
cycle in which ``halted`` goes from 0 to 1, holds while ``halted`` is 1 and
clears with it on a restart or a core reset, so its next state is built from
the same terms as ``halted``'s:

.. code-block:: systemverilog

   halt_failed_next = restart ? 1'b0 : halted ? halt_failed : halt_failed_request;

The registers are written on ``clk`` in every cycle with this explicit hold
term, as the layout builds them, so that synthesis gives them no clock gate
and the equivalence check can match them to spare flops that keep their
spare names. The register file joins both registers into the ``STATUS`` read
value. Synthesis of the patched copy (``make compact-eco-synth``) gives
``sequencer.halt_failed$_DFF_P_`` and ``sequencer.halt_parity$_DFF_P_``, with
no clock gate; it is the netlist that sign-off's equivalence check compares
the revision with.

Logic in spare cells
--------------------

A spare group holds a tie cell, two ``INVx2``, two ``NAND2x1``, two
``NOR2x1``, two ``AO22x1``, one ``BUFx2`` and two ``SDFHx1``. The flop has only
QN and no reset, so each cause register stores its true value, its QN feeds
the logic, and the clear is a gate on the existing reset-qualified net. The
nets that the patch reads are found by their function, not their names:
``eco/find_terms.py`` evaluates every net of the routed netlist on 4,096
random register states and matches it with the RTL's expression of each
term. It finds one net each for the result's flag (``result_flagged``), the
retry limit of the result's slot, the parity event and the retry limit of the
parity slot, the inverted ``STATUS`` address decode, and eight copies of the
synchronized core reset, inverted. It also checks ``halted``'s next state
against its reference and finds, at each read data register, the input that
carries the read value ahead of the load selection.

=========================  ========================================================  ==========
Net                        Logic                                                     Cells
=========================  ========================================================  ==========
clear                      NAND2 (core reset inverted, restart inverted)             1 NAND2
halted                     INV (``halted``'s QN)                                     1 INV
keep, per bit              AO22 (halted & own QN, halted inverted & term inverted)   1 AO22
next, per bit              NOR2 (clear, keep)                                        1 NOR2
FAILED term, inverted      NAND2 (flag, limit), NOR2 (that, valid inverted), INV      3
PARITY_FAILED term, inv.   NAND2 (parity event, limit)                               1 NAND2
read term, per bit         NOR2 (``STATUS`` decode inverted, own QN)                 1 NOR2
read value, per bit        AO22 (read term, read term, old value, old value)         1 AO22
=========================  ========================================================  ==========

With the keep term inverted, the next state is ``~clear & (halted ? q : term)``,
which is the RTL's. The two ``AO22`` of the read side serve as OR gates: each
joins its bit's read term into the read value at the input of the read data
register's load selection (an ``AO332``), never at its D pin, so the register
holds what it loaded while the APB side samples it. The patch uses 16 spare
cells: both flops, an inverter, a NAND2, both NOR2 and both AO22 of the group
nearest ``halted`` (``spare_49``, 8 um away), a NAND2 pair, a NOR2 and an
inverter of the group nearest the term nets (``spare_46``), and both NOR2 and
both AO22 of the group nearest the two read data registers (``spare_51``).

Hold windows
------------

No buffer can be added, so hold at FF rests on the choice of the cause
registers. Each captures from the verdict, checker, sequencer and output
buffer registers through the term logic and from ``halted``, ``restart_pulse``
and the reset through two gates, and launches into the read data register
through three. ``halted`` has the same place in the logic, so its FF hold
slack on each side bounds how far a cause register's leaf may stand from
``halted``'s less the 10 ps margin: its late arrival at most
``halted``'s late arrival plus (hold slack at D minus 10 ps), and its early
arrival at least ``halted``'s early arrival minus (hold slack into
``STATUS.HALTED``'s read register minus 10 ps), corrected by the difference
between bit 0's and bits 5 and 6's read registers. The ECO stage prints the
window and each candidate flop's arrivals before it chooses. On release
1.5's parasitics ``halted`` arrives at 157.8/179.1 ps (early/late) with 29.5 ps
of hold at D and 81.0 ps into bit 0, so the window is an early arrival of at
least 86.7 ps and a late arrival of at most 198.6 ps. Every spare flop of the
eight groups nearest ``halted`` lies in it, and ``spare_49_ff0`` and
``spare_49_ff1`` arrive at 158.6/180.2 and 158.4/179.9 ps. The window is an
estimate from an analogous path; the stage then times the new paths on the
global routes and stops before the detailed route if one keeps less than
9 ps, and the whole layout is extracted and timed again after it.

Routing
-------

The stage (``eco/halt_cause.tcl``, ``make compact-eco-layout``) starts from
``build/compact/layout/9_eco.odb``, which make rebuilds byte for byte. It
clears the keep flag of the used cells and their tie nets, moves each used
pin off its tie net onto its new net, and moves the two read data registers'
value inputs onto the patched values. Nets that only gain a pin (11 of them:
the seven term and decode nets, the core reset copy, ``halted``'s and
``restart_pulse``'s QN and the two cause registers' QN, which stay on their
scan chain) keep their wires and gain a branch. Nets that lose a pin (the
three tie nets and the two old read values) lose their wires. Both, and the
14 new nets, are routed by an incremental global route and a detailed route
with every other routed net held, on the layout's own layers (M2 to M7). No
clock net is touched. The stage checks that no cell was added, removed,
moved or changed and writes the used spares and the patch's endpoints for
the checks that follow.

Masks
-----

A metal revision changes only routing metals and vias, but every layer that
a new wire or via touches is a new mask. The revision's new wires reach from
M2 to M7, and each new pin access needs a V1 via with its M1 landing pad, so
the masks that change are M1 to M7 and V1 to V6, 13 in all; V7, M8, V8 and M9
and every base layer stay. A patch route held to M2 to M4 would have changed
7 masks, but the router then counts every held wire above M4 as a violation
(15,483 in the trial of runs/halt-1.rst), so the revision keeps the layout's
own layers. ``scripts/mask_list.py`` compares the two GDS files cell by cell
and layer by layer and writes the list that goes with the views.

Targets and sign-off
--------------------

No cell added, removed, moved or resized; hold at least +9 ps at FF and setup
at least 0 at SS in both modes, with the new paths' slack reported; static
drop at most 2.4% a rail; no overflow, no router violation, signals on M1 to
M7; the other figures within 2 ps, 0.1 mW and 0.05% of release 1.5's
derivative (signoff-31). ``signoff/kelvin_aru_compact_eco.toml`` includes the
block's and the derivative's limits unchanged, takes the patched copy, its
synthesis and the revision's layout, and states these targets as goals. Its
``[frozen]`` table starts from release 1.5's derivative and keeps the base
layers, ports, pins, pin order, outline and clock tree, and holds V7, M8, V8
and M9 with ``layers``; no ``except`` is needed, since the used spares keep
their names, masters and places.

Verdict latency fix on the 1.0 GHz block
========================================

Release 1.7 makes the 1.0 GHz block meet the 24-cycle verdict latency bound
whatever ``dn_ready`` does, and is signed off as ``kelvin_aru_eco3``. It
carries the function of release 1.2 and the fix. The 1.1 GHz grade and the
compact derivative keep the miss in this release. The fix is
``eco/verdict_latency.patch`` on a copy of the frozen RTL with the counter
clear patch, and its benches are ``eco/verdict_latency_bench.patch``. The
build folder is ``build/eco3`` and the make targets are ``eco3*``
(mk/eco3.mk).

Cause
-----

The RTL reserves an output buffer entry when a beat enters the lanes, not
when the port accepts it. Up to three upstream beats (the input register and
the two skid entries) and up to four local beats can therefore be accepted
while the output buffer is full, and they then wait for ``dn_ready``. The
same gap lets an accepted beat of a new chunk wait behind a replay that
starts while it is still queued, since a new chunk is not admitted while a
replay waits and a replay of 128 beats takes 128 cycles or more. A step-0
chunk is exposed in the same way through the DMA input. runs/latency-2.rst
traces a failing seed and records the directed runs on the released RTL.

Rule and conditions
-------------------

Once a chunk's last beat has been transferred on the port that carries the
chunk, nothing that the ports or a replay can delay stands between that beat
and the output buffer write. The three conditions on the last beat (output
entries, no wait on the other port, replay order), the full-rate count of
entries and the worst-case sums at ``LANES`` 16 and 8 are given in
doc/interface.rst (Latency and throughput). They apply to the last beat
alone, so the credit loop of every other beat stays as it is.

RTL
---

The sequencer counts the entries for an upstream chunk's last beat from the
credit counter, its local partner's position (``up_partner``) and the
admission count, and the upstream input gates its ready terms with the result
wherever the next transfer is the chunk's last beat (``beat`` against
``context_final_beat``, or a one-beat chunk that is being taken). For a
step-0 chunk the sequencer finds the last local beat from the DMA chunk's
next state and gates the DMA permit with the count of local beats queued, the
credit counter, the entry given back by the previous downstream transfer and
the current one, and the state of the upstream chunks. A replay hold term
(``replay_hold``) admits the chunk at the local FIFO head while a replay
waits, once every beat of that chunk has been taken, and keeps the replay
from starting until then. All the new terms come from registers, except the
current downstream transfer, which selects between two precomputed gates at
the end, and ``up_valid``, which selects the upstream gate as the ready
register already does. ``up_ready`` and ``dma_ready`` stay driven from their
registers.

Patch netlist and proof
-----------------------

The patch is built on release 1.3's routed netlist from the registers that
the fix reads. It has three parts.

* Ready gates. ``eco/latency_patch.sv`` states the last-beat conditions over
  the registers' inverted outputs, ``up_valid`` behind its input buffer and
  the output buffer's pop (the data input of ``out_buffer.left_valid``).
  Synthesis maps it into 198 cells for the budgets of
  ``constraints/latency_patch.sdc``, which take the register outputs, the
  port arrivals and the pop as the routed block times them, so that the pop
  and ``up_valid`` select between precomputed terms at the end. An AND gate at
  the D input of each ready register joins it.
* Taps. Each net that the gates read gains a ``BUFx2`` beside its driver and
  nothing else, 96 in all, because most of those registers lie on paths of
  the start with little slack and a wire to the patch would slow them.
* Admission term. The term ``midchunk | replay_queue_count == 0`` that feeds
  the admission of every beat and the replay start is found by its function
  in the start (``eco/find_hold_net.py``). Its two loads move to nine cells
  built by hand (``eco/admission_cells.tsv``) that add the replay hold: the
  replay start takes the whole term, and the admission gate, which reads
  ``head_valid`` itself, takes the term without it. The late
  ``up_queue_count`` outputs enter the last gate of each term, because the
  admission path of release 1.3 has 35 ps of slack at SS.

``make eco3-netlist`` applies the patch to the start netlist without any
layout and proves it equal, register by register with ``scan_en`` held at 0,
to a synthesis of the patched RTL. runs/eco3-1.rst records the layouts that
led to this form.

Layout
------

``eco/verdict_latency.tcl`` starts from release 1.3's routed database, which
make rebuilds byte for byte. Each new cell starts at the mean place of the
cells that it joins and is legalized alone, with every start cell locked.
Fillers come out only under the new cells and the gaps beside them are
filled again. The stage then routes globally in increments, times the two
ready registers on the global routes, routes the patch's new and touched nets
in detail with every other routed net held, and writes the database for
extraction and GDS.

Targets and sign-off
--------------------

The level keeps every locked limit of the block, with hold of at least 9 ps
at FF and setup of at least 0 at SS in both modes, static drop of at most
2.4%, no router violation, power within 0.3 mW of release 1.3's, and the
largest verdict latency over all bench runs at most 24 cycles, beside the
workload's 1000 beats per 1000 cycles and port latency of 5.
``signoff/kelvin_aru_eco3.toml`` includes the block's limits unchanged, takes
the patched copy, its synthesis and the level's layout, and states these
targets as goals, with the patch's 305 cells added and none removed, moved or
resized. Its ``[frozen]`` table starts from release 1.3's layout and keeps
the ports, pins, pin order, outline and clock tree, and holds V7, M8, V8 and
M9 with ``layers``. ``make eco3-timing`` times every endpoint of the layout in
both modes at SS and FF against release 1.3, prints the two ready registers
before and after, and lists every endpoint that lost more than 1 ps.


Products of release 1.8
=======================

Release 1.8 mends two faults on every product and lays each product out
afresh. The 1.0 GHz block, the 1.1 GHz grade and the compact derivative are
built from patched copies of the frozen RTL, as the ECO levels were, but
each copy goes through the whole flow of release 1.1 on its own settings, so
no routed database of an earlier release is needed. The frozen layout of
release 1.1 is still built, since every product's ``[frozen]`` check starts
from it.

==================  ========================================================  ==============
Product             Patches, in order                                         Build folder
==================  ========================================================  ==============
1.0 GHz block       counter clear, verdict latency, APB answer, latency        ``build/block``
                    benches
1.1 GHz grade       the block's copy                                          ``build/fast``
Compact derivative  counter clear, halt cause, halt cause benches, verdict    ``build/compact``
                    latency, APB answer, joined latency benches
==================  ========================================================  ==============

The copies are made by mk/sources.mk in ``build/source``. The ECO scripts of
releases 1.2, 1.3, 1.6 and 1.7 (mk/eco.mk, mk/eco2.mk, mk/compact_eco.mk,
mk/eco3.mk and the scripts in eco/ that only they call) are no longer part
of the build.

APB answer
----------

The bridge's reset is the APB reset synchronized into ``clk``, and it rises
three ``clk`` cycles after ``presetn`` falls. The slave's reset is the same
reset synchronized into ``pclk`` and rises up to three ``pclk`` cycles after
it. In that gap the slave can still be waiting for an acknowledge that is
already in its synchronizer, and it then completes the access with the
bridge's answer. The released bridge cleared the answer on its reset, so such
a read returned 0 and such a refused write completed without
``apb_pslverr``. ``eco/apb_reset.patch`` leaves ``response_rdata`` and
``response_error`` out of the reset. They are written only when an access is
answered, in the cycle that ``acknowledge`` rises, so the answer the slave
samples is always that of its own access, and the crossing entry of both
registers holds without the reset.

Verdict bound on every product
------------------------------

The grade and the derivative take the admission rule of the 1.0 GHz block
(doc/interface.rst, Acceptance of a chunk's last beat) at RTL, through
``eco/verdict_latency.patch``. On the derivative it follows the halt cause
patch, whose sequencer hunks it meets with offsets only.
``eco/compact_latency_bench.patch`` joins the latency benches to the halt
cause benches. The run list keeps twelve runs, so the back-pressure test at
seed 1 and the special test run chained behind the two halt cause tests.

Layout
------

The block keeps release 1.1's floorplan, grid, flavour policy and clock
tree, the grade and the derivative their own settings of releases 1.4 and
1.5. The grade's netlist at 909 ps asks for 266 row pairs at 52%, three over
the frozen outline, and starts at 52.8%. Every product repairs hold in a
second round of the routed ECO to 10 ps, since the first round times its new
cells before they are routed. The block then takes release 1.3's power
recovery by threshold swap (doc/power_recovery.rst) with floors of 36.6 ps
for setup and 11.6 ps for hold, its first sign-off figures with a guard of
2 ps.

Targets and sign-off
--------------------

``signoff/kelvin_aru_block.toml``, ``kelvin_aru_fast.toml`` and
``kelvin_aru_compact.toml`` include the block's limits unchanged, with the
grade's period and the derivative's outline, and add the largest verdict
latency over all bench runs, at most 24 cycles, as a goal. Each ``[frozen]``
table starts from release 1.1's layout. The block and the grade keep its
ports, pins, pin order, outline and M8 to M9 grid, and the derivative its
ports and pin order. The port-level benches ``eco/unit/apb_reset_tb.sv`` and
``eco/unit/verdict_bound_tb.sv`` run on each copy and, with their failures
listed, on the released copies (``make mend-tests``).
