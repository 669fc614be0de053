Runs
====

Each row is one run in one mode. Slack and hold are in ps with 5% OCV and the specification's
uncertainty. Setup slack is at the slow corner (SS, 0.63 V, 100 C). Hold is at SS until the
clock tree is built, and at SS and FF after it (SS / FF). Synthesis slack is the layout estimate
that synthesis aims at. Placed timing uses wires estimated from placement and ideal clocks,
since no clock tree is built yet. From the clock tree on, the clocks are propagated and the port
budgets follow the tree. Clock tree and global route rows use estimated wires, and detailed
route and ECO rows the router's extraction, each mode and corner timed in a session of its own.
Area is standard-cell area after synthesis and design area (cells and macros, without fillers)
from placement on. Overflow counts gcell edges over their real capacity at the end of global
routing. DRC counts the router's violations left after detailed routing.

=========  ==============  =====  =======  ========  =============  ========  ===  ========
Run        Stage           Mode   WNS      TNS       Hold           Overflow  DRC  Area um2
=========  ==============  =====  =======  ========  =============  ========  ===  ========
synth-1    synthesis       func   -1.0     n/a       n/a            n/a       n/a  8,404
synth-2    synthesis       func   +8.0     0         n/a            n/a       n/a  8,474
place-1    detailed place  func   met      0         +8.0           n/a       n/a  16,049
place-1    detailed place  shift  -3633.3  -14129.3  -1.2           n/a       n/a  16,049
place-2    detailed place  func   +38.3    0         +7.4           n/a       n/a  16,107
place-2    detailed place  shift  +839.4   0         -6.3           n/a       n/a  16,107
place-3    detailed place  func   +39.1    0         +9.3           n/a       n/a  16,164
place-3    detailed place  shift  +827.3   0         +9.3           n/a       n/a  16,164
cts-1a     clock tree      func   +14.9    0         +15.0          n/a       n/a  n/a
cts-1b     clock tree      func   +16.8    0         +21.5 / +5.2   n/a       n/a  16,547
cts-1b     global route    func   +11.1    0         +21.2 / +5.2   0         n/a  16,658
cts-2      clock tree      func   +28.5    0         +20.4 / +5.4   n/a       n/a  16,474
cts-2      global route    func   +26.0    0         +19.6 / +5.3   0         n/a  16,579
cts-3      clock tree      func   +23.0    0         +21.0 / +5.6   n/a       n/a  16,493
route-1    global route    func   +11.7    0         +21.2 / +5.9   0         n/a  16,629
route-1    detailed route  func   n/a      n/a       n/a            0         11   16,629
route-2    clock tree      func   +30.0    0         +19.9 / +5.4   n/a       n/a  16,505
route-2    global route    func   +32.2    0         +22.5 / +6.3   0         n/a  16,609
route-2    detailed route  func   +37.4    0         +21.5 / +5.5   0         0    16,609
route-2    detailed route  shift  +805.9   0         -17.9 / -20.3  0         0    16,609
eco-1      ECO             func   +37.4    0         +21.5 / +5.5   0         0    16,609
eco-1      ECO             shift  +805.9   0         +21.5 / +5.5   0         0    16,609
route-3    clock tree      func   +12.5    0         +17.6 / +4.6   n/a       n/a  16,586
route-3    global route    func   +13.3    0         +21.3 / +6.1   0         n/a  16,702
route-3    detailed route  func   +18.4    0         +12.8 / -3.3   0         0    16,702
eco-2      ECO             func   +18.4    0         +17.5 / +1.9   0         0    16,706
eco-2      ECO             shift  +818.9   0         +17.5 / +1.9   0         0    16,706
eco-3      ECO             func   +18.4    0         +20.1 / +4.7   0         0    16,716
eco-3      ECO             shift  +818.9   0         +20.1 / +4.7   0         0    16,716
eco-4      ECO             func   +19.5    0         +21.2 / +5.3   0         0    16,685
eco-4      ECO             shift  +820.3   0         +21.2 / +5.3   0         0    16,685
rel-2      ECO             func   +27.0    0         +20.8 / +5.4   0         0    n/a
rel-2      ECO             shift  +828.9   0         +20.8 / +5.4   0         0    n/a
rel-3      ECO             func   +15.3    0         +20.5 / +5.3   0         0    16,685
rel-3      ECO             shift  +827.8   0         +20.5 / +5.3   0         0    16,685
rel-4      clock tree      func   +25.4    0         +20.6 / +5.8   n/a       n/a  16,405
rel-4      global route    func   +14.5    0         +20.2 / +5.5   0         n/a  16,499
rel-4      ECO             func   +30.8    0         +26.4 / +9.1   0         0    16,504
rel-4      ECO             shift  +831.5   0         +26.4 / +9.1   0         0    16,504
rel-6      detailed place  func   +47.8    0         n/a            n/a       n/a  16,219
rel-6      clock tree      func   +26.7    0         +22.3 / +5.0   n/a       n/a  16,457
rel-6      global route    func   +20.6    0         +21.5 / +5.6   0         n/a  16,565
rel-6      ECO             func   +32.3    0         +23.4 / +9.0   0         0    16,567
rel-6      ECO             shift  +831.1   0         +23.4 / +9.0   0         0    16,567
power-c    recovery ECO    func   +35.6    0         +24.9 / +9.0   0         0    n/a
power-c    recovery ECO    shift  +766.6   0         +24.9 / +9.0   0         0    n/a
fast-1     synthesis       func   +18.4    n/a       n/a            n/a       n/a  8,671
fast-1     detailed place  func   +22.7    0         +15.0          n/a       n/a  16,388
fast-1     detailed place  shift  +738.2   0         +15.0          n/a       n/a  16,388
fast-1     clock tree      func   +2.8     0         +19.3 / +5.2   n/a       n/a  16,590
fast-1     global route    func   +14.4    0         +22.4 / +5.5   0         n/a  16,688
fast-1     ECO             func   +31.9    0         +26.9 / +9.1   0         0    16,690
fast-1     ECO             shift  +737.1   0         +26.9 / +9.1   0         0    16,690
fast-2     clock tree      func   -5.3     -15.5     +19.2 / +5.2   n/a       n/a  16,595
fast-2     global route    func   +11.2    0         +20.7 / +5.7   0         n/a  16,674
fast-2     ECO             func   +19.2    0         +25.9 / +9.1   0         0    16,677
fast-2     ECO             shift  +735.7   0         +25.9 / +9.1   0         0    16,677
compact-1  detailed place  func   +47.7    0         +15.1          n/a       n/a  16,202
compact-1  clock tree      func   +23.4    0         +18.1 / +5.1   n/a       n/a  16,427
compact-1  global route    func   +11.0    0         +23.2 / +7.5   0         n/a  16,511
compact-1  detailed route  func   n/a      n/a       n/a            0         0    16,511
compact-2  clock tree      func   +20.7    0         +19.8 / +5.0   n/a       n/a  16,516
compact-2  global route    func   +8.6     0         +19.2 / +5.0   0         n/a  16,564
compact-2  ECO             func   +29.1    0         +26.0 / +9.0   0         0    16,570
compact-2  ECO             shift  +802.9   0         +26.0 / +9.0   0         0    16,570
compact-3  ECO             func   +29.1    0         +26.6 / +10.0  0         0    16,576
compact-3  ECO             shift  +802.9   0         +26.6 / +10.0  0         0    16,576
halt-1     metal ECO       func   +29.1    0         n/a / +10.0    0         0    16,576
halt-1     metal ECO       shift  +802.9   0         n/a / +10.0    0         0    16,576
eco3-H     latency ECO     func   +2.4     0         n/a / +9.05    0         0    n/a
eco3-H     latency ECO     shift  +766.6   0         n/a / +9.05    0         0    n/a
rel-13     latency ECO     func   +2.9     0         n/a / +9.0     0         0    n/a
rel-13     latency ECO     shift  +766.6   0         n/a / +9.0     0         0    n/a
block-1    ECO             func   +33.8    0         +26.8 / +9.1   0         0    16,574
block-1    ECO             shift  +829.6   0         +26.8 / +9.1   0         0    16,574
block-2    ECO             func   +33.8    0         +28.1 / +10.0  0         0    16,576
block-2    ECO             shift  +829.6   0         +28.1 / +9.8   0         0    16,576
block-3    recovery ECO    func   +33.1    0         n/a / +10.3    0         0    n/a
block-3    recovery ECO    shift  +766.2   0         n/a / +10.0    0         0    n/a
fast-3     ECO             func   +19.5    0         +25.0 / +8.9   0         0    16,691
fast-3     ECO             shift  +746.7   0         +25.0 / +8.9   0         0    16,691
fast-4     ECO             func   +19.0    0         +27.8 / +10.1  0         0    16,700
fast-4     ECO             shift  +746.7   0         +27.8 / +10.1  0         0    16,700
compact-4  ECO             func   +26.9    0         +29.7 / +8.5   0         0    16,698
compact-4  ECO             shift  +819.7   0         +27.4 / +8.5   0         0    16,698
compact-5  ECO             func   +26.9    0         +29.7 / +10.1  0         0    16,698
compact-5  ECO             shift  +819.7   0         +27.7 / +10.1  0         0    16,698
=========  ==============  =====  =======  ========  =============  ========  ===  ========

The fast rows are the 1.1 GHz grade at a period of 909 ps, so their slacks are against 909 ps;
every other row is at 1000 ps. fast-2's synthesis and placement are fast-1's. The compact rows are
the derivative of release 1.5 on its own outline (204.12 x 136.08 um); compact-2 and compact-3
share every stage before the ECO, and compact-1 has no spare cells. The halt-1 rows are the metal revision of compact-3,
timed by ``make compact-eco-timing``, which times hold at FF alone.
The eco3-H rows are run H of runs/eco3-1.rst, the latency patch on release 1.3's routed
database, timed by ``make eco3-timing`` at SS and FF; the rel-13 rows are the same layout as
sign-off timed it in signoff-58 (runs/release-9.rst). Neither stage writes a design area.
The block, fast-3 to fast-4 and compact-4 to compact-5 rows are the three products of release
1.8, each laid out afresh from its patched copy (runs/products-1.rst); their rows come from the
flow's routed timing (``final-timing``). block-3 is block-2 after the power recovery, timed by the
stage's own check, which times register and macro endpoints at SS for setup and at FF for hold.
rel-14, the release build of release 1.8, rebuilt block-3, fast-4 and compact-5 byte for byte
(runs/release-10.rst), so it has no rows of its own.

The placed rows come from ``make timing``. place-1 kept only its worst negative slack, so its
functional setup slack is known to be non-negative but not its value. place-3 is the placement
of synth-2.

Records
-------

- ``synth-1.rst``: first synthesis at ``LANES = 16``, the port-path estimate (synth-2) and the
  choice of ``LANES``.
- place-1 failed in shift mode on paths from ``rst_n`` through the bypassed synchronizer to the
  ready outputs, which the 1000 ps bound on the reset input could not meet under a 4000 ps output
  delay. The shift constraints now hold both resets inactive, as the tester does while it
  shifts, and place-2 meets setup in both modes.
- ``cts-1.rst``: hold margin after the tree (cts-1a, cts-1b) and SLVT clock buffers for the
  insertion delay (cts-2).
- ``cts-2.rst``: which net of the register tree feeds each SRAM clock buffer (cts-1b to cts-3).
- ``route-1.rst``: M4 spacing where macros stood back to back or row on row, fixed in the
  floorplan, and fillers of both flavours (route-1, route-2).
- ``eco-1.rst``: hold at the scan inputs in shift mode, repaired by the ECO stage (eco-1), the
  same flow on a newer netlist (route-3, eco-2), and the ECO's hold margin against sign-off's
  extraction (eco-3).

The rel rows are release builds in ``build/`` from committed files (``make gds final-timing``).
rel-2 is the RTL with the event word fix, which sign-off judged in signoff-2. rel-3 adds the
sequencer hold fix, the kept port buffers and the frozen outline, and is the layout that
signoff-3 judged. rel-4 is ``make signoff`` from a clean checkout, with the scan chains ordered
by clock leaf, extraction by the sign-off's extractor and a 9 ps ECO hold margin. rel-5 is
release 1.0, ``make signoff`` from a clean checkout of ``be744f0``, with a routed DEF identical to
rel-4's. Its global
route left 23 gcell edges over the adjusted capacity and none over the real one. rel-6 is release
1.1, ``make signoff`` from a clean checkout of ``5038a41``, with every port cell fixed at its pin;
its placed row is the detailed placement stage's own report. Its global route left 33 gcell
edges over the adjusted capacity and none over the real one. The flow runs p1 and p2 came before
it in a development build; p2's routed DEF is byte for byte rel-6's.

- ``signoff-1.rst``: the first whole sign-off run, stopped by a buffer and a net that shared a
  name in the scan-enable tree.
- ``signoff-2.rst``: the whole run on rel-2: IR within its limit, and the structure,
  port-buffer and gate-level misses that led to rel-3.
- ``signoff-3.rst``: the whole run on rel-3.
- ``corr-1.rst``: where the flow's timing parted from sign-off's (the extractor), and the ECO's
  hold margin set from the matched timing.
- ``order-1.rst``: scan chains ordered by clock leaf after the tree (rel-3 against rel-4), and
  what the remaining scan hold buffers are for.
- ``signoff-4.rst``: the whole run on rel-4 from a clean checkout, the recorded figures of
  runs/signoff.csv, and the worst path of each path class.
- ``release-1.rst``: release 1.0, the whole run and the release run on rel-5 with the project's
  checks.
- ``handoff-1.rst``: the hand-off views of rel-4 against the block: the self-contained SDCs,
  the timing models by port group (the DMA hold miss of the models), the abstract and the bump
  view.
- ``ports-1.rst``: port cells fixed at their pins (p1, p2, rel-6): the pin nets of every port
  group before and after, the port-cell check failing on a moved cell, and the timing models
  of rel-6 against the flat block.
- ``timer-1.rst``: the router's timer against OpenSTA on ``up_data[83]`` hold, traced arc by
  arc to two gate inputs on one net, and on the output ports to the reading of reference-pin
  delays; the models are written with each input timed alone.
- ``shift-1.rst``: why OpenSTA clocks no gated register with ``scan_en`` held at its port, the
  hand-off shift SDC that times all 32 scan ports, and the shift-mode models.
- ``access-1.rst`` and ``access-corner.png``: a top routed to every signal pin of the abstract.
- ``signoff-6.rst``: the whole run and the release run on rel-6, release 1.1, with the project's
  checks.
- ``clear-1.rst``: the counter clear ECO of release 1.2 in the development build p3, which
  rebuilt the 1.1 layout: the register and patch netlist proofs, five ECO attempts (clear-a to
  clear-e) judged by the endpoint comparison against the frozen layout, the ECO's sign-off runs
  signoff-9 and signoff-10, and the worst path of each class before and after.
- ``release-3.rst``: release 1.2, ``make signoff`` from a clean checkout (rel-7 and its ECO,
  rel-7-eco1) and the release run, with the project's checks on both layouts.
- ``power-1.rst``: the power recovery ECO of release 1.3 in p3 (power-a to power-c): the
  breakdown and what-ifs, the clock gates that a naming mismatch let through, the endpoint
  check, the slew failure of signoff-13, and the timing and slack distribution before and after.
- ``flavours.png``: the cells of the release 1.3 layout by threshold flavour (``make
  eco2-picture``). The cells that keep LVT or SLVT gather in the checksum trees and
  accumulators, the lane adders and the port cells along the west and east edges.
- ``release-4.rst``: release 1.3, ``make signoff`` from a clean checkout (rel-8, its 1.2 ECO
  rel-8-eco1 and the recovery rel-8-eco2) and the release run, with the project's checks.
- ``density.png``: cell density and routed wire density of the compact derivative's metal
  revision as released (rel-11-compact-eco, the same DEF as halt-1) on 5 um bins
  (``make compact-eco-picture``); the peaks read as on release 1.5's derivative. Cell density
  peaks at 0.84 on the south edge in the DMA input, and wire density at 1.24 at (37, 88) um, at the
  mouth of hold macro 0's channel where the lane array's and the hold path's wires meet (99th
  percentile 0.91). Releases 1.1 to 1.4 had their wire peak of 1.10 in the output tree at
  (122, 68) um. The global route had no edge over its real capacity.

The power-c rows are sign-off's own timing of the power recovery layout (signoff-14), since the
recovery changes no wire and its own endpoint check times each mode and corner on the same
extraction; the design area is that of the 1.2 layout, as a threshold swap keeps every outline.

The routed rows come from ``make eco final-timing``. Sign-off's own timing (``--only slack,electrical``)
gave setup +31.6 ps at SS and hold +2.9 ps at FF for eco-3, and +26.6 ps and +4.0 ps for eco-4,
in both modes, with no slew or capacitance violation. route-2 and route-3 ran the whole flow from
the floorplan. route-3 and eco-2 are the layout of a newer netlist, synthesized from the RTL as
it then stood, with 12,066 clock sinks against 11,796. eco-4 is the whole flow once more on the
netlist of a later state of the RTL, with no change to the layout scripts.

- ``fast-1.rst``: the first layout of the 1.1 GHz grade (fast-1) with the 1.1 flow at 909 ps,
  its whole sign-off run signoff-18, and the clock root that the tree builder left 15.8 um from
  its pin.
- ``fast-2.rst``: the grade with the clock roots kept within the port cell bound (fast-2) and
  its whole sign-off run with ``--record``, signoff-19.
- ``release-5.rst``: release 1.4, ``make signoff`` from a clean checkout (rel-9, rel-9-eco1,
  rel-9-eco2, rel-9-fast), the first attempt stopped by the grade's frozen start, the 1.2 run
  killed for memory, and the grade's release run.
- ``compact-1.rst``: the compact derivative's trial placement and global route on the planned
  outline with the block's macro arrangement, which decided the floorplan (review row D4), with
  its density map ``compact-1-density.png``.
- ``compact-2.rst``: the derivative's first layout with the spare cells, and its sign-off run
  signoff-24, whose hold at FF (8.93 ps) was under the 9 ps target.
- ``compact-3.rst``: the derivative with the ECO keeping 10 ps of hold, its sign-off run
  signoff-26 with ``--record``, and the project's checks and views.
- ``halt-1.rst``: the derivative's metal revision (halt cause) on compact-3's routed database,
  the trial held to M2 to M4, the endpoint comparison and new paths, signoff-32 (partial),
  signoff-33 (failed on fourteen bench runs) and signoff-34 with ``--record``, and the checks.
- ``release-7.rst``: release 1.6, ``make signoff`` from a clean checkout (rel-11, every level
  and the metal revision) and the revision's release run.
- ``latency-1.rst``: the verdict latency over 300 back-pressure seeds, 17 of them over the
  24-cycle bound, and the revision's two four-state runs kept as listed misses.
- ``latency-2.rst``: the verdict latency of seed 56 traced, the directed runs of the latency
  fix failing on the released RTL and passing on the fix, both 300-seed sweeps, and the mutants
  of the fix's logic (29 of 34 killed).
- ``eco3-1.rst``: the latency patch on release 1.3's routed database, eight layouts from the
  first (-158.7 ps) to the one kept, and its endpoint timing in both modes at SS and FF.
- ``eco3-2.rst``: the latency level's sign-off runs, signoff-41 (failed on equiv and record),
  the equiv check with ``patience = 4``, and signoff-42 with ``--record`` (SIGNOFF OPEN, equiv
  pending as a ``tool:`` row).
- ``release-8.rst``: release 1.7, ``make signoff`` from a clean checkout (rel-12, every level), its exit status and the release run.
- ``mutants-2.rst``: the admission testbench of the sequencer and its input ports, which kills
  three of the latency fix's four open mutants, the sequential proof of ``taken_queued_chunk``,
  the one mutant left open, and the testbench's two misses at ``LANES`` 8.
- ``equiv-1.rst``: the latency level's 14 undecided registers traced to the adder trees that
  its synthesis regrouped, the synthesis with release 1.1's operator choices, and signoff-50 with
  ``--record`` (SIGNOFF PASS).
- ``inject-1.rst``: ``+test=inject`` and ``+test=special`` over 300 seeds on every copy, seed 19 of
  the inject test traced to the bench's draw of the error, its fix in the latency copy's bench and
  the listed miss of the released benches.
- ``release-9.rst``: release 1.7.1, ``make signoff`` from a clean checkout (rel-13, every level),
  the latency level's failure there (signoff-57) traced to the RVT views that its synthesis took
  from the patch proof, its sign-off after the fix (signoff-58) and the release run.
- ``products-1.rst``: the three products of release 1.8 laid out afresh, the hold that their
  first layouts left under 9 ps at FF (signoff-59), the second hold round, the block's power
  recovery and the development sign-off runs with ``--record`` (signoff-60 to signoff-63).
- ``release-10.rst``: release 1.8, ``make signoff`` from a clean checkout (rel-14, the three
  products), signoff-64 to signoff-66 and the release runs.
