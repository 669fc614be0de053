==========================
Kelvin-ARU release notes
==========================

Release 1.8 hands Kelvin-ARU to chip integration as a hard block,
``kelvin_aru``, with 14 SRAM macros inside, in three products: the 1.0 GHz
block, 219.51 by 146.34 um, the 1.1 GHz grade on the same outline, and the
compact derivative, 204.12 by 136.08 um at 1.0 GHz. Each is signed off in the
functional mode at its core clock and in scan shift at 100 MHz, at the SS, TT
and FF corners of the ASAP7 kit. The integration notes (doc/integration.rst)
give the clock, port, reset, supply and margin rules that go with the views,
how to choose a grade and what the derivative needs.

Release 1.8
===========

Release 1.8 mends two faults on every product, and lays each product out
afresh from its patched copy (doc/plan.rst, Products of release 1.8).

* APB reset alone. The core side of the APB bridge cleared its answer on the
  APB reset, which reaches it three ``clk`` cycles after ``presetn`` falls,
  while the APB side is reset up to three ``pclk`` cycles later and could still
  complete the access in between. A read then returned 0 and a refused write
  completed without ``apb_pslverr``. The answer is now left by the reset, so
  an access in that window completes with its data and its error response,
  or is abandoned (doc/interface.rst, APB reset alone). Every product of
  earlier releases has the fault.
* Verdict bound on the grade and the derivative. Their sequencer was that of
  release 1.2, which accepted a chunk's last beat behind a held upstream chunk
  or without output entries for it. With a link that holds an upstream chunk,
  a step-0 chunk's verdict came 97 cycles after its last beat, and under back
  pressure up to 118. Both products now have the admission rule that the
  1.0 GHz block has had since release 1.7, and the 24-cycle bound holds on
  every product.

The block takes release 1.3's power recovery on its new layout, and every
product repairs hold in a second round of the routed ECO, so that sign-off
reads at least 9.7 ps at FF. The ECO scripts of releases 1.2, 1.3, 1.6 and
1.7 stay in the tree outside the build and run at ``b84f502``, where
``make signoff`` rebuilds those releases.

Figures
-------

From the development sign-off runs with ``--record`` (runs/products-1.rst),
which the release build repeats (runs/release-10.rst). Power, leakage and IR
drop rest on the SRAM views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.0 GHz block (signoff-63)
     - 1.1 GHz grade (signoff-61)
     - Compact derivative (signoff-62)
   * - Setup at SS, func and shift
     - +36.6 ps, +766.2 ps
     - +19.9 ps, +746.7 ps
     - +27.7 ps, +819.8 ps
   * - Hold at FF
     - +9.7 ps
     - +9.9 ps
     - +10.1 ps
   * - Workload power at SS; leakage
     - 97.09 mW; 2.37 mW
     - 104.86 mW; 3.24 mW
     - 99.49 mW; 2.91 mW
   * - Static drop at workload power
     - 2.16%
     - 2.32%
     - 1.78%
   * - Synthesized cells
     - 59,845
     - 61,650
     - 59,436
   * - Verdict latency, workload; largest over the bench runs
     - 17; 17 cycles
     - 17; 17 cycles
     - 17; 17 cycles

Against release 1.7.1 the block draws 0.45 mW less and keeps 33.7 ps more of
setup, the grade 0.10 mW more (release 1.4: 104.76 mW) and the derivative
0.08 mW less (release 1.6: 99.57 mW).

Release 1.7.1
=============

Release 1.7.1 signs off the verdict latency level of release 1.7 on the same
layout. The routed DEFs of the 1.0 GHz block, the grade and the derivative
equal release 1.7's byte for byte, and the views are written from them as
before. What changed is how the level is proved and tested.

* Equivalence. Sign-off's ``equiv`` check of ``kelvin_aru_eco3`` left 14
  registers of the output tolerance unit undecided in release 1.7. The
  frozen synthesis script had built the unit's two sums of grid weights with
  other adder trees in the latency copy than in release 1.1, whose synthesis
  the final netlist keeps outside the patch, and the check's engine stopped at
  its conflict limit on the regrouped trees (runs/equiv-1.rst). The latency
  copy is now synthesized with release 1.1's operator choices, which keeps
  the trees, and the check passes in under five minutes. The ``tool:`` row is
  gone from ``signoff/pending``.
* Mutants. An admission testbench of the sequencer between its real input
  ports (``eco/unit/admission_tb.sv``) kills three of the four open mutants of
  the fix, and a sequential proof shows ``taken_queued_chunk`` equivalent at
  both lane counts. ``up_single_one_short`` stays open: it relaxes a bound
  that is one stricter than the entry rule needs, and no check of the
  specification can tell it from the original (runs/mutants-2.rst).
* Inject test. ``+test=inject`` failed at seed 19 on every bench. The design
  is not at fault: the bench's draw of the error never flipped the top
  exponent bit, so at seed 19 it drew an error of 1.48 against a tolerance of
  7060, and the design correctly reported CLEAN (runs/inject-1.rst). The
  latency copy's bench patch corrects the draw; the released benches keep
  seed 19 as a listed miss (``tests/bench/seed_misses.tsv``).
* Found on the way. At ``LANES`` 8 the admission testbench shows a step-0
  chunk held behind a retry entering the lanes one cycle later than the
  bound leaves, 25 cycles by the sums with a full event queue. Its two tests
  are listed misses, and doc/interface.rst gives the measured terms. The
  product's ``LANES`` 16 keeps 2 cycles.

Figures
-------

From signoff-58, the level's whole sign-off run in the release build after
the fix of its synthesis stage (runs/release-9.rst), beside signoff-50 of the
development build (``--record``, runs/equiv-1.rst). The layout is release
1.7's, so its figures are too. Power, leakage and IR drop rest on the SRAM
views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.7 (signoff-49)
     - Release 1.7.1 (signoff-58)
   * - Verdict
     - OPEN, 30 passed; open: equiv
     - PASS, 31 passed
   * - Equivalence check: undecided registers, time
     - 14, 860 s
     - 0, 195 s
   * - Setup at SS, func and shift; hold at FF
     - +2.9 ps, +766.6 ps; +9.0 ps
     - +2.9 ps, +766.6 ps; +9.0 ps
   * - Workload power at SS; static drop
     - 97.54 mW; 2.18%
     - 97.54 mW; 2.18%
   * - Reference synthesis: cells
     - 60,034
     - 59,736
   * - Mutants of the fix: killed, proved, open
     - 29, 0 (one argued equivalent), 4
     - 32, 1, 1
   * - ``+test=inject`` over 300 seeds, latency copy
     - seed 19 fails
     - none fails


Sign-off
--------

``signoff/kelvin_aru_eco3.toml`` is unchanged. ``signoff/pending`` is empty.
In the development build signoff-50 (``--record``, runs/equiv-1.rst) ended::

    SIGNOFF PASS kelvin_aru_eco3: 30 passed; not applicable: antenna, levels, faults, record

Release 1.7.1's ``make signoff`` first failed on the level (signoff-57), with 7
registers undecided: in that run the latency copy's synthesis was built as a
prerequisite of the patch proof and took the proof's RVT views with it, which
moved the adder trees again (runs/release-9.rst). ``7247535`` keeps those views
to the proof. In the same build the synthesis was redone and signoff-58 ended::

    SIGNOFF PASS kelvin_aru_eco3: 31 passed; not applicable: antenna, levels, faults


Rebuilding
----------

Release 1.7.1 is rel-13, built by ``make signoff`` from a clean checkout of
``edca13b`` with ``build/`` empty (runs/release-9.rst). It rebuilt the routed
DEFs of releases 1.1 to 1.7 byte for byte as release 1.7 had them, signed off
releases 1.1 to 1.6 (signoff-51 to signoff-56, each SIGNOFF PASS) one whole run
at a time with a machine peak of 32.3 GB, ran every lane's checks, views and
seed sweeps with no failure, and printed the lane logs and the memory report.
It exited with status 1 because signoff-57 failed. After ``7247535`` the
latency level's synthesis, patch proof and sign-off (signoff-58) were redone
in the same build; no whole ``make signoff`` has run at that commit.

``make release`` on the same build after the fix::

    SIGNOFF PASS kelvin_aru_eco3: 31 passed; not applicable: antenna, levels, faults

The release bars allow nothing open, and nothing was.


Release 1.7
===========

Release 1.7 makes the 1.0 GHz block meet the 24-cycle bound from a chunk's
last beat to its verdict whatever ``dn_ready`` does, signed off as
``kelvin_aru_eco3``. Every product up to release 1.6 misses that bound under
some back-pressure patterns (runs/latency-1.rst, runs/latency-2.rst). A
chunk's last beat is now accepted only with output entries for it and every
beat ahead of it, with no wait on the other port, and a replay waits for a
chunk whose last beat is in (doc/interface.rst, Latency and throughput). The
change is ``eco/verdict_latency.patch`` on a copy of the frozen sources with
the counter clear patch, and its benches ``eco/verdict_latency_bench.patch``;
rtl/ and tb/ stay as the lock holds them. It is built on release 1.3's routed
database with 305 new cells in free sites, and no cell of release 1.3 is
moved, resized or removed. doc/plan.rst (Verdict latency fix on the 1.0 GHz
block) gives the patch and its layout, doc/design_review.rst (rows L1 to L4)
its findings, and doc/integration.rst (Verdict latency fix) what a sender
sees. The 1.1 GHz grade and the compact derivative keep the miss.

``make eco3-bench`` ran the copy's unit benches, its twelve top-level runs in
Verilator (12 passed) and in the four-state simulator (12 passed), and
``make eco3-sweep`` ran the back-pressure test at 300 seeds with none over
24 cycles, every seed at 17 cycles at ``LANES`` 16, and 295 seeds at 19 and 5 at
20 at ``LANES`` 8, where the workload keeps 500 beats per 1000 cycles.
``make eco3-mutants`` killed 29 of 34 mutants of the new lines; one survivor
is equivalent and four are open (doc/verification.rst).

Figures
-------

From the level's whole sign-off runs, signoff-42 in the development build
(``--record``, runs/eco3-2.rst) and signoff-49 in the release build, whose
figures are equal, and the project's checks on the same layout,
beside release 1.3 (signoff-17). Power, leakage and IR drop rest on the SRAM
views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 1.7
   * - Setup at SS, func and shift
     - +35.6 ps, +766.6 ps
     - +2.9 ps, +766.6 ps
   * - Hold at FF, func and shift
     - +9.0 ps, +9.0 ps
     - +9.0 ps, +9.0 ps
   * - Ready registers at SS: ``up_input.ready``, ``dma_input.ready``
     - +36.2 ps, +36.0 ps
     - +2.4 ps, +14.7 ps (``make eco3-timing``)
   * - Workload power at SS; leakage
     - 97.52 mW; 2.43 mW
     - 97.54 mW; 2.44 mW
   * - Static drop at workload power
     - 2.18%
     - 2.18%
   * - Clock insertion and skew at SS (own)
     - 268.9 ps, 43.6 ps
     - 268.9 ps, 43.6 ps
   * - SLVT share; utilization, start and routed
     - 6.1%; 52.0%, 54.2%
     - 6.2%; 52.0%, 54.3%
   * - Cells added, removed, moved, resized; nets rerouted
     - 
     - 305, 0, 0, 0; 426
   * - Throughput; port latency; verdict latency, largest over the runs
     - 1000; 5; 17 in the workload, up to 29 under back pressure
     - 1000; 5; 17
   * - Router violations; signal layers
     - 0; M2 to M7
     - 0; M2 to M7

Views
-----

``make eco3-handoff`` writes the level's views into ``build/eco3/handoff``:
the GDS, LEF, bump view, netlist, SPEF, six Liberty models (SS, TT and FF,
functional and shift), six hand-off SDCs and the IR map. The LEF abstract and the bump view equal
release 1.3's byte for byte (``make eco3-abstract``), because the ports, pins,
outline and the blocked layers of the abstract do not change. The GDS,
netlist, SPEF, models, SDCs and IR map are the level's. The project's checks
on the layout (``make eco3-checks``) gave 12 passed, 0 failed, and
``make eco3-netlist-sweep`` ran the back-pressure test at seeds 3 to 7 on the
final netlist in the four-state simulator, each passing with a largest
verdict latency of 17 cycles.

Sign-off
--------

``signoff/kelvin_aru_eco3.toml`` includes the block's limits unchanged, takes
the patched copy and its synthesis, and holds the level to goals: 305 cells
added and none removed, moved or resized, the largest verdict latency over
all bench runs at most 24 cycles, hold at least 9 ps at FF and setup at least
0 at SS in both modes, static drop at most 2.4%, no router violation, and
power within 0.3 mW of release 1.3's 97.52 mW. Its ``[frozen]`` table starts
from release 1.3's layout and keeps the ports, pins, pin order, outline and
clock tree, with ``layers`` holding V7, M8, V8 and M9. In the development
build signoff-42 (``--record``) ended::

    SIGNOFF OPEN kelvin_aru_eco3 (not signed off): 29 passed; open: equiv; not applicable: antenna, levels, faults, record

Sign-off's equivalence engine leaves 14 registers of the output tolerance
unit, outside the patch, undecided (runs/eco3-2.rst). The item stands in
``signoff/pending`` as a ``tool:`` row, and the equivalence tool's proof of
the same synthesis against the patched netlist (``make eco3-netlist``) stands
in for it. The level is therefore not signed off, and its release run cannot
pass while the item is open.

Rebuilding
----------

Release 1.7 is rel-12-eco3, built by ``make signoff`` from a clean checkout
of ``87caa68`` with ``build/`` empty (runs/release-8.rst), whose level run
signoff-49 ended::

    SIGNOFF OPEN kelvin_aru_eco3 (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, faults

with the same figures as signoff-42. The same ``make signoff`` rebuilt the
routed DEFs of releases 1.1 to 1.6 byte for byte as release 1.6 had them and
signed off each of them (signoff-43 to signoff-48, each SIGNOFF PASS), one
whole sign-off at a time, with a machine peak of 33.1 GB, and printed every
lane's log and the memory report. It exited with status 1, because the layout
lane's ``eco3-mutants`` failed on the five surviving mutants; ``f6986d3``
lists them with their reasons, and has not run through a whole
``make signoff``. The project's checks gave 12 passed, 0 failed on the 1.1,
1.2, 1.3, grade and 1.7 layouts, 13 on the derivative and 14 on the revision.

``make release`` on the same build (release-8) failed on the same item, since
the release bars allow nothing open::

    SIGNOFF FAIL kelvin_aru_eco3 (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, faults

``make signoff`` from a clean checkout rebuilds releases 1.1 to 1.6 and builds,
signs off and checks the new level.
``make release`` runs the new level's configuration with the release bars;
``make compact-eco-release``, ``make compact-release``, ``make fast-release``
and ``make eco2-release`` do the same for the revision, the derivative, the
grade and release 1.3.

Release 1.6
===========

Release 1.6 is the compact derivative's first metal revision, signed off as
``kelvin_aru_compact_eco``. It adds ``STATUS.HALT_FAILED`` (bit 5) and
``STATUS.HALT_PARITY`` (bit 6), which say whether a FAILED or a PARITY_FAILED
event halted the unit (doc/interface.rst, Halt cause). The change is made on
release 1.5's routed derivative with 16 of its spare cells: no cell is added,
removed, moved or resized, 30 nets are routed, and only routing metals and
vias change. The 1.0 GHz block and the 1.1 GHz grade keep the function of
release 1.2 and read both bits as 0. doc/plan.rst (Metal revision of the
derivative) gives the logic, the spares, the hold window, the routing stage
and the masks, doc/design_review.rst (rows E1 to E5) its findings, and
doc/integration.rst (Metal revision of the derivative) what a top needs.

The RTL change is ``eco/halt_cause.patch`` and its benches
``eco/halt_cause_bench.patch``, both applied by make to a copy of the frozen
sources after the counter clear patch; rtl/ and tb/ stay as the lock holds
them. ``make compact-eco-bench`` ran the copy's unit benches (22 passed),
its twelve top-level runs in Verilator (12 passed) and in the four-state
simulator (10 passed, 2 listed misses), and ``make compact-eco-mutants``
killed 38 of 38 mutants of the new lines (doc/verification.rst).

Figures
-------

From the revision's whole sign-off run in the release build (signoff-40 on
rel-11-compact-eco) and the project's checks on the same layout, beside release 1.5's
derivative (signoff-31). Power, leakage and IR drop rest on the SRAM views
and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Derivative, release 1.5
     - Revision, release 1.6
   * - Setup at SS, func and shift
     - +34.088 ps, +802.916 ps
     - +34.088 ps, +802.918 ps
   * - Hold at FF, func and shift
     - +10.033 ps, +10.033 ps
     - +10.033 ps, +10.033 ps
   * - New paths at FF: into the cause registers, into the read data register
     - none
     - +40.4 and +41.1 ps, +48.7 and +48.4 ps (``make compact-eco-timing``)
   * - New paths at SS, setup
     - none
     - +435.9 and +458.7 ps, +739.0 and +738.7 ps
   * - Workload power at SS; leakage
     - 99.5726 mW; 3.0485 mW
     - 99.5728 mW; 3.0485 mW
   * - Workload power at TT and FF; leakage
     - 102.94, 111.42 mW; 1.97, 1.90 mW
     - 102.94, 111.42 mW; 1.97, 1.90 mW
   * - Static drop at workload power, VDD and VSS
     - 1.79%, 1.74%
     - 1.79%, 1.74%
   * - Clock latency and skew (sign-off); insertion and skew at SS (own)
     - 239.73 ps, 37.61 ps; 267.2 ps, 51.3 ps
     - 239.73 ps, 37.64 ps; 267.2 ps, 51.4 ps
   * - Wire length; vias
     - 502,545 um; 674,525
     - 502,722 um; 674,664
   * - Cells added, removed, moved, resized; nets rerouted
     - 
     - 0, 0, 0, 0; 30
   * - Spare cells used; left
     - 0; 624
     - 16 (3 groups); 608, 49 groups whole
   * - Masks changed against release 1.5's derivative
     - 
     - M1 to M7, V1 to V6 (13); V7 to M9 and every base layer unchanged
   * - Router violations; signal layers
     - 0; M2 to M7
     - 0; M2 to M7

Every other figure of the derivative's table above (die, utilization, SLVT
share, port cells, chains, cells) is unchanged, since no cell changed.

Views
-----

``make signoff`` writes the revision's views into
``build/compact_eco/handoff`` (``make compact-eco-handoff`` from a built
revision): the GDS, LEF, bump view, netlist, SPEF, six Liberty models, six
hand-off SDCs and the IR map, as for the derivative, with the spare cell
table naming the 16 used cells in its use column and the mask list
``kelvin_aru_masks.tsv``. The LEF abstract and the bump view equal release
1.5's derivative byte for byte (``make compact-eco-abstract``), because the
ports, pins, outline and the blocked layers of the abstract do not change. The
GDS, netlist, SPEF, models, SDCs and IR map are the revision's.

Sign-off
--------

``signoff/kelvin_aru_compact_eco.toml`` includes the block's and the
derivative's limits unchanged, takes the patched copy and its synthesis, and
holds the revision to goals: no cell added, removed, moved or resized, at most
30 nets rerouted, no router violation, hold at least 9 ps at FF and setup at
least 0 at SS in both modes, static drop at most 2.4%, and setup, hold, clock
latency and skew within 2 ps, power within 0.1 mW and drop and utilization
within 0.05% of signoff-31. Its ``[frozen]`` table starts from release 1.5's
routed derivative and keeps the base layers, ports, pins, pin order, outline
and clock tree, with ``layers`` holding V7, M8, V8 and M9; ``except`` is
empty. In the development build, signoff-34 (``--record``) ended::

    SIGNOFF PASS kelvin_aru_compact_eco: 30 passed; not applicable: antenna, levels, faults, record

Release 1.6 is rel-11-compact-eco, built by ``make signoff`` from a clean
checkout of ``c051536`` with ``build/`` empty (runs/release-7.rst), whose
revision run signoff-40 ended::

    SIGNOFF PASS kelvin_aru_compact_eco: 31 passed; not applicable: antenna, levels, faults

and ``make release`` on the same build at ``c051536`` (release-7)::

    SIGNOFF PASS kelvin_aru_compact_eco: 31 passed; not applicable: antenna, levels, faults

The same ``make signoff`` rebuilt the 1.1, 1.2, 1.3, 1.1 GHz and 1.5 layouts
byte for byte as release 1.5 had them and signed off each of them
(signoff-35 to signoff-39, each SIGNOFF PASS), one whole sign-off at a time,
with a machine peak of 34.3 GB, printed every lane's log and the memory
report, and exited 0 from make itself. The project's checks gave 12 passed,
0 failed on each of the first four layouts, 13 on the derivative and 14 on
the revision, and the revision's endpoint comparison passed in all four
sessions.

Rebuilding
----------

``make signoff`` from a clean checkout rebuilds releases 1.1 to 1.5, each
routed DEF byte for byte as in release 1.5, and builds, signs off and checks
the revision. ``make release`` runs the revision's configuration with the
release bars; ``make compact-release``, ``make fast-release`` and
``make eco2-release`` do the same for the derivative, the grade and the
1.0 GHz block.

Release 1.5
===========

Release 1.5 adds the compact derivative for the next accelerator, whose units
sit in smaller slots: the function of release 1.2 (the frozen RTL with the
counter clear patch) at 1.0 GHz, synthesized afresh at 1000 ps (its netlist is
byte for byte release 1.2's, ``make compact-synth-same``) and laid out afresh
on a die of 204.12 x 136.08 um at 60.4% starting utilization, signed off as
``kelvin_aru_compact``. Every target of the specification holds unchanged but
the starting utilization (60%), and the locked limits add
``signoff/kelvin_aru_compact.limits.toml``, a die area of at most
28,250 um2. The ports, clocks, modes, port budgets, edge assignment, pin
order, clock entry, bump rule and M8/M9 power rules are the block's; the
outline, the pin positions, the LEF abstract and the bump view are new. 624
spare cells in 52 groups, 104 of them scan flops on the core chains, serve
metal-only fixes. doc/plan.rst (Compact derivative) gives the outline, pins,
bumps, drop, clock, congestion and spare cell plan, doc/design_review.rst
(rows D1 to D4) its review, and doc/integration.rst (Compact derivative) what
a top needs.

Release 1.5 also closes release 1.4's open item: ``make signoff`` now runs one
whole sign-off at a time in one lane, with the layouts and then each level's
checks and views in a second lane beside it, and it rebuilt and signed off
every level from a clean checkout in one run.

Figures
-------

From the derivative's whole sign-off run in the release build (signoff-31 on
rel-10-compact, the same routed DEF as the development build's compact-3,
runs/compact-3.rst) and the project's checks on the same layout, beside
release 1.3's (signoff-17 on rel-8-eco2). Power, leakage and IR drop rest on
the SRAM views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 GHz block, release 1.3
     - Compact derivative
   * - Die; die area
     - 219.51 x 146.34 um; 32,123 um2
     - 204.12 x 136.08 um; 27,777 um2
   * - Setup at SS, func and shift
     - +35.6 ps, +766.6 ps
     - +34.1 ps, +802.9 ps
   * - Hold at FF, worst over modes
     - +9.0 ps
     - +10.0 ps
   * - Workload power at SS, TT, FF
     - 97.52, 101.81, 109.78 mW
     - 99.57, 102.94, 111.42 mW
   * - Leakage at SS, TT, FF
     - 2.43, 1.89, 1.86 mW
     - 3.05, 1.97, 1.90 mW
   * - Static drop at workload power, VDD and VSS
     - 2.18%, 1.78%
     - 1.79%, 1.74%
   * - Drop at 1.25 times peak, VDD and VSS
     - 2.72%, 2.22%
     - 2.23%, 2.18%
   * - Clock insertion and skew at SS
     - 268.9 ps, 43.6 ps
     - 267.2 ps, 51.3 ps
   * - SLVT share
     - 6.1%
     - 11.85% (7,845 of 66,181)
   * - Utilization, start and routed
     - 52.0%, 54.2%
     - 60.40%, 62.97%
   * - Farthest port cell
     - 4.42 um
     - 4.00 um (``pclk``)
   * - Scan chains; flops on them
     - 16; 12,134
     - 16; 12,238 (104 spare flops)
   * - Spare cells
     - none
     - 624 in 52 groups (0.94% of the cells)
   * - Synthesized cells; placed cells
     - 59,352; 66,444
     - 59,352 (the same netlist); 66,181
   * - Global route; router violations
     - 0 edges over capacity; 0
     - 0 edges over capacity; 0

Views
-----

``make signoff`` writes the derivative's views into ``build/compact/handoff``
(``make compact-handoff`` from a built derivative): the GDS, the LEF abstract
and the bump view of the new outline (the bump view from
``flow/grades/compact_bumps.csv``), the netlist with the spare cells, the
SPEF, six Liberty models (functional and shift at SS, TT and FF, with the
derivative's leakage and, in the functional ones, its workload energy per
cycle at 1.0 GHz), six hand-off SDCs (``clk`` at 1000 ps; the constraints are
the block's), the IR map at 1.25 times the workload power, and the spare
cell table ``kelvin_aru_spares.tsv`` (instance, cell, x and y in um, group,
and chain and place on it for a flop). Against release 1.3's views, the GDS,
LEF, bump view, netlist, SPEF, models and IR map differ, since the layout is
new; the hand-off SDCs take the same constraints with the derivative's clock
arrivals.

Sign-off
--------

``signoff/kelvin_aru_compact.toml`` includes the specification's limits and
the derivative's unchanged, takes the 1.2 patched design and the derivative's
synthesis, the block's modes at 1000 ps and macros, the 1.0 GHz workload, the
IR sources that the derivative's grid stage writes from its own bump table
(``signoff/compact_power_sources.toml``, held by ``[[rebuilt]]``), and a
``[frozen]`` table whose start is the 1.2 layout and which keeps the ports and
the pin order. Sign-off compares the pin order by edge and order across the
two outlines (``frozen`` items ``ports`` and ``pin_order``: 0 changes), so no
own pin order check stands in. In the development build, signoff-26 on
compact-3 (``--record``) ended::

    SIGNOFF PASS kelvin_aru_compact: 30 passed; not applicable: antenna, levels, faults, record

Release 1.5 is rel-10-compact, built by ``make signoff`` from a clean checkout
of ``f5fb9b9`` with ``build/`` empty (runs/release-6.rst), whose derivative's
run signoff-31 ended::

    SIGNOFF PASS kelvin_aru_compact: 31 passed; not applicable: antenna, levels, faults

and ``make release`` on the same build at ``f5fb9b9`` (release-6)::

    SIGNOFF PASS kelvin_aru_compact: 31 passed; not applicable: antenna, levels, faults

The same ``make signoff`` rebuilt the 1.1, 1.2, 1.3 and 1.1 GHz layouts byte
for byte as release 1.4 had them and signed off each of them (signoff-27 to
signoff-30, each SIGNOFF PASS), one whole sign-off at a time, with a machine
peak of 33.6 GB; it exited 0. The project's checks gave 12 passed, 0 failed
on each of those four layouts and 13 passed, 0 failed on the derivative. The
recipe's last lane ended the recipe early, so its exit status was that lane's
and the lane logs and memory report were read by hand; ``b4f312e`` mends it
(runs/release-6.rst).

Rebuilding
----------

``make signoff`` from a clean checkout rebuilds releases 1.1 to 1.4, each
routed DEF byte for byte as in release 1.4, and builds, signs off and checks
the derivative. ``make release`` runs the derivative's configuration with the
release bars; ``make fast-release`` and ``make eco2-release`` do the same for
the grade and the 1.0 GHz block.

Release 1.4
===========

Release 1.4 adds the 1.1 GHz grade for the accelerator's faster bin: the
function of release 1.2 (the counter clear patch on the frozen RTL), with its
own synthesis at a ``clk`` period of 909 ps and its own layout on the frozen
outline, with the ports, pin shapes, pin order, bump table and M8/M9 grid of
release 1.1. Every other target of the specification holds unchanged, and the
locked limits add ``signoff/kelvin_aru_fast.limits.toml``, a period of at most
0.909 ns. doc/plan.rst (Speed grades) gives the plan by path class, the power
and IR estimate, and what the layout gave. The 1.0 GHz block is that of
release 1.3, rebuilt byte for byte.

The grade needed no change to the 1.1 flow but the period: the constraints
take it from ``CLK_PERIOD_PS``, which only the grade sets, and the bounds of
one core period on the resets and the APB crossings follow it. One fault of
the flow showed in its first layout and is mended in both grades: the tree
builder had left ``clk``'s root buffer 15.8 um from its pin, and the tree
stage now moves a root beyond the port cell bound to the free site nearest
the pin (runs/fast-1.rst). The 1.0 GHz layouts have their roots within the
bound, so they are unchanged.

Figures
-------

From the grade's whole sign-off run in the development build (signoff-19 on
fast-2, runs/fast-2.rst) and the project's checks on the same layout, beside
release 1.3's (signoff-17 on rel-8-eco2). Power, leakage and IR drop rest on
the SRAM views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 GHz, release 1.3
     - 1.1 GHz grade
   * - ``clk`` period
     - 1000 ps
     - 909 ps
   * - Setup at SS, worst over modes
     - +35.6 ps
     - +20.9 ps
   * - Hold at FF, worst over modes
     - +9.0 ps
     - +9.1 ps
   * - Scan shift setup at SS
     - +766.6 ps
     - +735.8 ps
   * - Workload power at SS
     - 97.52 mW
     - 104.76 mW
   * - Leakage at SS, TT, FF
     - 2.43, 1.89, 1.86 mW
     - 3.07, 1.97, 1.90 mW
   * - Static drop, VDD and VSS
     - 2.18%, 1.78%
     - 2.33%, 1.89%
   * - Clock insertion and skew at SS
     - 268.9 ps, 43.6 ps
     - 260.7 ps, 54.2 ps
   * - SLVT share
     - 6.1% (50,037 cells RVT)
     - 12.4% (8,373 of 67,682)
   * - Utilization, start and routed
     - 52.0%, 54.2%
     - 52.7%, 54.6%
   * - Synthesized cells
     - 59,352
     - 61,478

The worst path of each class at 909 ps, setup at SS and hold at FF
(``make fast-worst-paths`` on fast-2), against the plan's need:

==============================  =====  =====  ==========================================
Class                           Setup  Hold   Limited by (setup)
==============================  =====  =====  ==========================================
accumulation loop               20.9   9.4    25 cells 747 ps (11 full adders), skew -15 ps
checksum tree                   21.8   9.2    25 cells 744 ps (10 full adders), skew -9 ps
lane array                      33.7   10.0   19 cells 731 ps (8 full adders), skew -12 ps
SRAM read                       584.3  152.3
SRAM write                      201.5  9.3
upstream inputs                 43.7   9.1    13 cells 282 ps, port reference skew -32 ps
DMA inputs                      142.1  9.3
dn_ready input                  48.1   29.4   7 cells 216 ps to ``out_buffer.store_count``
downstream outputs              46.0   66.2   5 cells 208 ps from the reset synchronizer
up_ready and dma_ready outputs  62.5   107.4
event outputs                   157.8  54.2
reset synchronizers             441.2  12.6   bound of 909 ps
APB crossing bound              735.8  none   bound of 909 ps
==============================  =====  =====  ==========================================

Synthesis at 909 ps mapped the loops' cells faster than the 1.0 GHz netlist
(27.1% SLVT against 19.4%), and each class gained what the plan asked for
without useful skew or a new floorplan. ``dn_ready``'s worst path no longer
ends at the output buffer's clock gate enables.

Views
-----

``make signoff`` writes the grade's views into ``build/fast/handoff``
(``make fast-handoff`` from a built grade). The LEF abstract and the bump view
are byte for byte those of release 1.1 (``make fast-abstract``). The GDS, the
netlist, the SPEF, the six Liberty models (functional and shift at SS, TT and
FF, with the grade's leakage and, in the functional ones, its workload energy
per cycle at 909 ps), the six hand-off SDCs (``clk`` at 909 ps) and the IR map
at 1.25 times the grade's peak power are the grade's own. The 1.0 GHz views
stay in ``build/handoff``, unchanged from release 1.3 but for the hand-off
SDCs, which now state the period as ``set clk_period 1000`` ahead of
``create_clock``.

Sign-off
--------

The grade's configuration, ``signoff/kelvin_aru_fast.toml``, includes the
specification's limits and the grade's unchanged, takes the 1.2 patched
design, the grade's synthesis and layout, the same modes with
``CLK_PERIOD_PS`` = 909, the workload with ``+period_ns=0.909``, and a
``[frozen]`` table whose start is the 1.2 layout and which keeps ports, pins,
pin order, outline and M8, V8 and M9.

The configurations of the 1.1 layout, its two ECOs and the grade share
``signoff/kelvin_aru.common.toml``, which holds the macros, the inserted scan
ports, the unread inputs that are allowed and the crossings. The modes, the
workload and the IR sources follow the core clock, so the 1.1 layout and its
ECOs take them at 1000 ps from ``signoff/kelvin_aru.1ghz.toml``, and the
grade's configuration states its own. In the development build, signoff-19
ended::

    SIGNOFF PASS kelvin_aru_fast: 30 passed; not applicable: antenna, levels, faults, record

with ``record`` not applicable since that run wrote the grade's rows of
``runs/signoff.csv``. The project's checks on fast-2 gave 11 passed, 0
failed.

Release 1.4 is rel-9-fast, built by ``make signoff`` from a clean checkout of
``81ad333`` with ``build/`` empty (runs/release-5.rst), whose grade's run
signoff-22 ended::

    SIGNOFF PASS kelvin_aru_fast: 31 passed; not applicable: antenna, levels, faults

and ``make release`` on the same build at ``81ad333`` (release-5)::

    SIGNOFF PASS kelvin_aru_fast: 31 passed; not applicable: antenna, levels, faults

The same ``make signoff`` rebuilt the 1.1, 1.2 and 1.3 layouts byte for byte
and passed the 1.1 and 1.3 layouts (signoff-20, signoff-23), but the 1.2
layout's run signoff-21 was killed for memory beside the grade's, so that
``make signoff`` ended with exit status 2. ``e5ce64e`` runs one sign-off at a
time and has not been run from a clean checkout. The project's checks gave 11
passed, 0 failed on the 1.1, 1.3 and grade layouts.

Rebuilding
----------

``make signoff`` from a clean checkout rebuilds releases 1.1, 1.2 and 1.3, each
routed DEF byte for byte as in release 1.3, and beside the ECO chain builds,
signs off and checks the grade. ``make release`` runs the grade's
configuration with the release bars; ``make eco2-release`` does the same for
the 1.0 GHz block.

Open items
==========

Release 1.8 leaves these open or unchecked:

- At ``LANES`` 8, which no product uses, the admission testbench keeps its two listed misses (a three-beat step-0 chunk taken while a replay waits enters the lanes 6 cycles after its last beat, 25 cycles by the sums with a full event queue), and the back-pressure sweep (``make block-sweep LANES=8``, ``compact-sweep LANES=8``) fails its ``stall_last`` test on the test's own watchdog of 60,000 cycles. That test was still making progress there (largest latency 19 cycles when it stopped), since at half the lane width its streams take twice as long; its other 300 seeds and tests pass, with a largest latency of 20 cycles.
- The mutant ``up_single_one_short`` of the latency fix survives on the block's copy, as in release 1.7.1 (``make block-mutants``: 32 of 34 killed, ``taken_queued_chunk`` proved equivalent at both lane counts).
- The port-level ``backpressure`` test reaches 17 cycles on the products' copies, under the worst-case sums of doc/interface.rst (22 cycles at ``LANES`` 16); those terms rest on the admission testbench and on the structure of the RTL, not on a proof.
- The APB answer is exercised by ``eco/unit/apb_reset_tb.sv`` alone. The top-level benches, sign-off's bench and its gate-level runs do not reach the window between the fall of ``presetn`` and the APB side's own reset, so sign-off's mutants of the bridge do not see it either.
- The derivative's bench runs twelve runs with the halt cause and latency tests joined: the back-pressure test at seed 1 and the special test run chained behind the two halt cause tests, and the special test there takes seed 1 in place of the released run's unseeded draw.
- The admission testbench leaves the derivative's four halt cause ports of the sequencer unconnected, and the halt cause unit testbench leaves the latency fix's five new sequencer ports open. Neither set feeds the logic that the bench checks.
- The power recovery's floors come from the block's first sign-off (signoff-60) with a guard of 2 ps. The check holds register and macro endpoints to them, and shift setup falls from +829.7 to +766.2 ps within the floor.
- The block's timing models read setup up to 4.6 ps better than the flat block at SS on single ports (``up_ready``, ``dn_valid``) and 3.9 ps on the event group, and the derivative's shift model reads the hold of ``dn_valid`` 1.2 ps better. The model check judges port groups against its tolerance and passes; the integration notes tell you to time such paths flat.
- The grade starts at 52.8% utilization, three row pairs over what its netlist asks for at 52% on the frozen outline.
- DRC is sampled, there are no antenna rules, ``rtl`` leaves some compare points on random cycles, and the SRAM figures, power and drop are estimates, as in every release.

The verdict latency level of releases 1.7 and 1.7.1 leaves these open or unchecked:

- Closed in release 1.7.1: sign-off's equivalence engine left 14 registers of the output tolerance unit undecided, because the latency copy's synthesis had regrouped the unit's adder trees; the copy is now synthesized with release 1.1's operator choices (runs/equiv-1.rst). The fix rests on synthesis keeping those choices, so a later patch that moves more logic may need the same diagnosis again.
- Release 1.7.1's ``make signoff`` from a clean checkout of ``edca13b`` exited 1: it built the latency copy's synthesis as a prerequisite of the patch proof, with the proof's RVT views, and the equivalence check left 7 registers undecided (signoff-57). ``7247535`` keeps the views to the proof; the synthesis, the patch proof and the level's sign-off were then redone in the same build and passed (signoff-58), but no whole ``make signoff`` has run at that commit (runs/release-9.rst).
- Setup at SS keeps +2.9 ps (release 1.3: +35.6 ps). The patch's AND gate sits in front of ``up_input.ready``, whose permit path from the chunk opening had 36.2 ps, and the admission term was rebuilt within the 35 ps of the block's critical cone (runs/eco3-1.rst).
- One mutant of the fix's logic survives, ``up_single_one_short``. The admission testbench reaches its state and the mutant raises ``up_ready`` a cycle early there, but the beat still has its entries, since the original's bound is one stricter than the entry rule needs; it is neither killed nor proved (runs/mutants-2.rst). ``replay_without_hold`` is killed on the cycle of the replay start alone, while the downstream order stays as specified. The sequential proof of ``taken_queued_chunk`` leaves out the upstream data path and takes the clock gates as passing the clock.
- At ``LANES`` 8 the admission testbench fails two tests on the released fix: a three-beat step-0 chunk whose last beat is taken while a replay waits enters the lanes 6 cycles after that beat, one more than the bound leaves, so with a full event queue its verdict can come 25 cycles after the last beat. They stay in ``make eco3-bench`` as listed misses (``eco/unit/misses.tsv``). The top-level sweep at ``LANES`` 8 has not shown it, and ``LANES`` 16, the product, keeps 2 cycles (doc/interface.rst). A fix would change the RTL patch and the layout, and is left to a later release.
- The worst-case sums of doc/interface.rst are derived from the RTL's structure and the admission testbench's measured terms, and not proved; the top-level bench's largest figures (17 cycles at ``LANES`` 16, 20 at 8) stay under them. The event queue's wait behind parity events was not combined with back pressure in a directed run.
- The released benches keep the inject test's weak draw, so seed 19 of ``+test=inject`` is a listed miss of releases 1.1 to 1.6, the grade and the derivative (``tests/bench/seed_misses.tsv``, runs/inject-1.rst). Seeds above 300 were not run, and the release 1.2 and 1.6 copies were swept in Verilator only.
- 157 endpoints (func SS) lost more than 1 ps outside the patch, at most 6.6 ps and all with 254 ps or more left, and four ports lost 1.1 to 1.7 ps to the coupling of new wires; the level's endpoint check lists them and leaves the ports to sign-off's budgets.
- The new tests ran at their default seeds only, and the back-pressure test ran at five seeds on the final netlist, not 300.
- The plan section of the fix (doc/plan.rst) and the review rows were written while the patch and its layouts were being worked out in the development build.

Every product up to release 1.6, and the 1.1 GHz grade and the compact derivative of release 1.7, leave this target open:

- The verdict latency bound of 24 cycles from a chunk's last upstream transfer is missed under some back-pressure patterns: over 300 seeds of ``+test=backpressure`` 17 exceed it, by up to 5 cycles (``make backpressure-sweep``, runs/latency-1.rst). A beat accepted upstream waits in the skid buffer for an output buffer entry while ``dn_ready`` is low; this cause is the documented mechanism and was not traced in a waveform. The RTL is locked, so no release changes it. The bound holds with ``dn_ready`` high, and from the downstream transfer of the last beat. The sign-off bench's seeds stay within it; the revision's four-state runs of ``+test=backpressure`` at seeds 1 and 2 fail on it and stay in as listed misses (``eco/bench_misses.tsv``).

The metal revision of release 1.6 leaves these open or unchecked:

- The masks M1 to M7 and V1 to V6 change, 13 in all, since the new wires reach from M2 to M7 and each pin access takes a V1 via with its M1 pad. The patch routed on M2 to M4 alone left 15,483 router violations, because every held wire above M4 counted as one (runs/halt-1.rst). Routing the patch in a scratch session with the other nets as special wires, which could hold it to fewer masks, was not tried.
- A restart cannot meet a halt request through the ports, and a clear one cycle late shows at no port, so those cases rest on the unit testbench and, on the netlist, on the equivalence check. The top-level mirror accepts either cause or both where two halting events arrive in consecutive cycles.
- The hold window of the cause registers is taken from ``halted``'s own slacks as an analogous path, not from the new paths' delays; the new paths were then timed on the global routes (42.7 ps and more) and after the route (40.4 ps and more).
- The tapped nets slow the paths through them: at SS 39 endpoints lost more than 1 ps, up to 33.8 ps at ``verdict.signature_write``, each keeping at least 260 ps. Six endpoints outside the patch lost 1.0 to 3.8 ps to the coupling of new wires and keep at least 632 ps; the revision's endpoint check lets such a loss stand where the endpoint keeps the start's worst slack of its session, which the 1.2 ECO's strict rule does not allow.
- ``eco/find_terms.py`` matches nets by their function over 4,096 random register states, which is not a proof; sign-off's equivalence and rtl checks of the revision stand in for one.
- From random start states other than their own seeds, the RTL's ``credit_bound`` and ``queue_bound`` assertions fire in the first cycle, before the reset has reached them, in every top-level run but the halt cause test, which holds assertions off during power-on. The gate-level runs from random starts pass.
- The plan section of the revision (doc/plan.rst) and its review rows were written after the stage and its first layout had run in the development build.
- DRC is sampled, ``rtl`` leaves 508 of 37,836 compare points on random cycles, and the SRAM figures are estimates, as for the derivative.

The compact derivative of release 1.5 leaves these open or unchecked:

- Release 1.6 made the first metal-only fix with the spare cells, 16 of them in three groups near the sequencer, the verdict unit and the register file; how far other spares reach other nets is not known until a fix asks for it.
- The spare groups keep clear of the lane array where the placer put it (the west strip), not of the band between the hold and staging macros, which holds the output tree: 7 of the 52 groups stand in that band.
- The unused spare flops' data inputs are tied low, so in functional mode they hold 0 after the first clock edge; nothing but the scan shift simulation and the equivalence check (``scan_en`` and ``test_mode`` at 0) looks at them.
- The derivative's first layout read 8.93 ps of hold at FF in sign-off (signoff-24), under the 9 ps target, while its ECO's own timing read 9.0 ps; its ECO now keeps 10 ps (compact-3, +10.0 ps). The 1 ps between the ECO's timing and sign-off's (runs/corr-1.rst) is what the margin covers; it is not modelled.
- The plan section of the derivative (doc/plan.rst) was committed after the trial compact-1 and the first layout compact-2 had run in the development build; the outline and spare settings, and the trial that froze the outline, came before it.
- The derivative's pin positions are given by its LEF abstract alone; ``doc/pin_table.rst`` is the block's.
- DRC ran on 59 of the die's 294 windows of 10 um (sign-off's own draw), ``rtl`` leaves 504 of 37,832 compare points on random cycles, and the SRAM figures, power and drop are estimates, as for the block.
- The derivative shares the block's other open items (no antenna rules, the shift SDC cell filters, the ``scan_en`` budget, the synchronizers' resolution time, SS activity for the models at every corner, mutant 25).
- Closed in release 1.6: in release 1.5's ``make signoff`` the last lane ended the recipe early and the lane logs and memory report were read by hand. The fix (``b4f312e``, each lane in a subshell) ran from a clean checkout in release 1.6, which printed every lane and the memory report and exited 0 from make itself.
- The memory figures of ``make signoff`` give each sign-off run's largest process (GNU time) and the machine's used memory sampled every 5 s while it ran, which counts the other lane's jobs beside it (``free``'s used memory, without buffers and cache); no run measured a sign-off alone.

The 1.1 GHz grade leaves these open or unchecked:

- The static drop of 2.33% at workload power keeps 0.07% to the 2.4% limit, and at 1.25 times the peak power the block leaves the package 0.08% (0.5 mV) of the 3% on VDD. It rests on the SRAM views and the specification's per-macro SRAM figures, which scale here with nothing but the clock. Neither the recovery stage of release 1.3 nor denser straps below M8 was applied, since the drop met the limit without them.
- Setup at SS keeps +20.9 ps, against +35.6 ps for the 1.0 GHz block; the accumulation loop, the checksum trees and the lane array hold the worst paths at 20.9 to 33.7 ps. No shorter period was tried, so how far the grade could go is not known.
- The clock root rule moves a root only when the tree builder leaves it beyond the 10 um bound, so that the 1.0 GHz layouts stay byte for byte; it does not place the root at the pin where the builder leaves it within the bound.
- The synchronizers' resolution time at 1.1 GHz is judged by no check, as at 1.0 GHz.
- The grade's models take the SS workload activity at every corner, as the 1.0 GHz block's do.
- Closed in release 1.5: in release 1.4's build the 1.2 layout's sign-off run (signoff-21) was killed for memory beside the grade's; release 1.5's ``make signoff`` ran one sign-off at a time and signed off the same 1.2 DEF (signoff-28).
- The grade shares the open items of the 1.0 GHz block below (sampled DRC, no antenna rules, the shift SDC cell filters, the ``scan_en`` budget, the random rtl points), except those of the two ECOs, which it does not contain.

Sign-off and the hand-off checks leave these items of both grades unjudged or only estimated:

- ``antenna`` has nothing to judge, because the ASAP7 technology LEF holds no antenna rules. Nothing stands in for it, and the router repairs no antennas since it has no rules to repair to.
- The DRC deck runs on a sample of the die's windows (66 of 330 windows of 10 um, the sign-off's own draw), with the fakeram macros as black boxes with their LEF pins in DRC and LVS. ASAP7 has no LVS deck, so LVS traces the GDS metal and vias to the cells' pins with no device extraction.
- ``rtl`` is not a full proof, because 506 of 37,759 compare points of the 1.3 layout rest on random cycles (signoff-17; the same on the 1.2 layout in signoff-12, 319 on the 1.1 layout in signoff-11). ``equiv`` is a proof, with ``scan_en`` and ``test_mode`` at 0.
- Mode shift was not searched for crossings.
- Slack at the macros, power and IR drop rest on the typical-only SRAM abstracts and are estimates, and so are the SRAM arcs of every timing model.
- The resets are not compared through the models, since their bound ignores the clock latency that the arcs hold. ``scan_en`` has no shift budget, so its arcs to the clock gates are in the shift models but timed nowhere.
- The cell filters of the hand-off shift SDCs name the block's own cells, so a top must scope them to its instance, and no such top was timed. The pin-access top was routed with the router and OpenROAD alone, with each port facing its pin and without the M9 supply pins.

The power recovery ECO of release 1.3 leaves these open or unchecked:

- The 5% aim is not met (1.7%), for the reasons above. Downsizing and hold buffer removal were not tried, since they reach at most 0.29 mW and 0.48 mW and would route nets again.
- The swaps spend setup margin: 1,395 endpoints at func SS now have 35 to 50 ps, where 50 had on 1.2, and the upstream input group keeps 37.5 ps of its budget where it kept 67.7 ps.
- The 20 ps slew guard rests on one comparison of the two timers (367.9 ps against sign-off's 368.2 ps at ``hold7141/Y``).
- The abstract leaves the RVT implant obstructions out, so that it stays the 1.1 view. The synchronizer stages keep their flavour, and their resolution time is judged by no check.
- The models' power comes from the SS workload activity at every corner, and the SRAM views have one corner.

The counter ECO of release 1.2 leaves these open or unchecked:

- It taps the QN output of each increment register (an SDFHx1 output) and the reset root, so the scan path behind each register loses 4.2 to 4.9 ps and 77 reset paths lose up to 3.1 ps, all through nets that the patch changes and none near its limit. A patch that takes ``!reset`` from another counter's ``keep`` net instead of the reset tree was not tried.
- Sign-off's port slack moved by -1.9 to +0.7 ps, because the budgets count from the register nearest the mean clock arrival and that register changed. The data arrival at every port moved by less than 1 ps.
- ``frozen.except`` names the eight registers whose logic the patch changes, since sign-off reports the change there and not at the patch cells.
- The saturation cases of the unit testbench force the counter through the hierarchy. No top-level run makes a clearing write meet an increment, since the top-level testbench cannot see the core cycle of an APB write.

These weaknesses do not show in the checks:

- The router's own stages time two inputs of a gate on one net as switching together, which is the more pessimistic reading in setup and hold. They also read reference-pin output delays 19 to 25 ps more pessimistically than sign-off (``runs/timer-1.rst``).
- Hold buffers remain where a scan chain passes between clock leaves, since the leaf groups are ordered by position and not by arrival.
- One mutant survives, argued equivalent in ``doc/verification.rst``.

Release 1.3
===========

Release 1.3 is the routed layout of release 1.2 with a power recovery ECO,
which swaps cells to a higher threshold flavour of the same footprint where
their slack allows it. It changes no wire, placement, port or function. The
swaps are held to the worst setup and hold of release 1.2 (+33.4 ps at SS,
+8.8 ps at FF). It is the layout rel-8-eco2, built by ``make signoff`` from a
clean checkout of ``32e6dd0`` (moved to ``5e23d04``, which changes only the
abstract writer, before any view was written) and judged by ``make release``
on the same build (runs/release-4.rst). doc/power_recovery.rst describes the
ECO.

Targets and results
-------------------

Release 1.3 is the layout rel-8-eco2, which ``make signoff`` built from a
clean checkout of ``32e6dd0`` with an empty ``build/``. Slack, clock and
electrical figures are from the recovery ECO's whole sign-off run signoff-17
in that ``make signoff`` (runs/release-4.rst), unless the Run column names
one of the project's own checks, which ran on the same layout. Rows that the
recovery ECO cannot move keep the figures of release 1.2. Figures that rest
on the SRAM abstracts are estimates.

.. list-table::
   :header-rows: 1
   :widths: 32 18 30 20

   * - Target
     - Limit
     - Result
     - Run
   * - Setup, func, SS, 5% OCV, 30 ps uncertainty
     - >= 0
     - +35.6 ps (worst over modes; +33.4 ps on 1.2)
     - signoff-17 slack
   * - Hold, func and shift, every corner, 10 ps uncertainty
     - >= 0
     - +9.0 ps (worst over modes and corners; +8.8 ps on 1.2)
     - signoff-17 slack
   * - Scan shift at 100 MHz, setup at SS
     - >= 0
     - +766.6 ps
     - signoff-17 slack
   * - Core clock insertion delay at SS
     - <= 350 ps
     - 268.9 ps
     - ``make eco2-checks`` (clock-skew)
   * - Core clock skew at SS, registers and SRAM clock pins
     - <= 80 ps
     - 43.6 ps
     - ``make eco2-checks`` (clock-skew)
   * - SLVT share of standard cells
     - <= 32%
     - 6.1% (4,050 of 66,444; 50,037 are RVT)
     - ``make eco2-checks`` (check-slvt)
   * - Static IR drop at peak workload power (3% at 1.25 times peak)
     - <= 2.4% a rail
     - VDD 2.18%, VSS 1.78% (estimate)
     - signoff-17 ir
   * - Die area (outline locked at RTL freeze)
     - <= 32,124 um2
     - 32,123 um2 (219.51 x 146.34 um)
     - signoff-17 goals
   * - Starting utilization
     - 52%
     - 52.0%
     - ``make eco2-checks`` (check-utilization)
   * - Final utilization
     - 
     - 54.2%
     - ``make eco2-checks`` (check-utilization)
   * - Port cell to pin, every signal port
     - <= 10 um
     - 4.42 um (``pclk``'s tree root); 2.67 um for the cells the flow places
     - ``make eco2-checks`` (port-cells)
   * - Net between pin and port cell
     - 
     - at most 4.6 um and 0.48 fF
     - ``make port-nets`` on rel-6 (1.1); neither ECO routes a port net
   * - Throughput, 128-beat chunks, all streams at full rate
     - >= 1000 beats per kilocycle
     - 1000
     - signoff-17 bench, ``+test=workload``
   * - Upstream accept to downstream sum
     - <= 8 cycles
     - 5
     - signoff-17 bench, ``+test=workload``
   * - Last beat to verdict event
     - <= 24 cycles
     - 17 (19 under random back pressure)
     - signoff-17 bench; ``+test=backpressure``
   * - Macro area, 14 macros
     - >= 6,420 um2
     - 6,420.5 um2
     - signoff-17 goals
   * - Synthesized cells
     - <= 150,000 (1.5 times the limits' 100,000)
     - 59,387 in the 1.1 layout (12,134 flops); 59,352 in the resynthesis of the patched RTL
     - rel-7 synthesis, ``make eco1-synth``
   * - Signal layers, supply layers
     - M1 to M7, M8 and M9
     - met
     - signoff-17 routing
   * - Router violations, DRC and LVS
     - none beyond a stock block's
     - 0 router violations; drc and lvs pass (sampled windows, black-box macros)
     - signoff-17 routing, drc, lvs
   * - Workload power at SS
     - aim: <= 94.3 mW (5% under 1.2); ECO goal <= 97.6 mW
     - 97.52 mW (estimate), 1.7% under 1.2's 99.24 mW; the aim is not met
     - signoff-17 power and goals
   * - Recovery ECO: cells swapped in flavour, added, removed, moved
     - <= 50,630, 0, 0, 0
     - 50,630, 0, 0, 0
     - signoff-17 frozen and goals
   * - Recovery ECO: nets routed
     - 0
     - 0
     - signoff-17 frozen and goals
   * - Recovery ECO: every endpoint against min(floor, its 1.2 slack), floors 35.4 ps setup and 10.8 ps hold in the project's timer
     - none under
     - none under, in func and shift at SS and FF
     - ``make eco2-timing``
   * - Recovery ECO: 1.2 frozen in ports, pins, pin order, outline, clock tree, placement, logic, M8 to M9
     - kept
     - kept, with nothing excepted
     - signoff-17 frozen

For integration
---------------

The block's workload power at SS and its leakage at each corner of the models
are given below. They rest on the typical-only SRAM views and the
specification's per-macro SRAM power, so they are estimates. Release 1.2 drew
99.2 mW at SS (estimate) in the same workload. The Liberty models now carry
the power: each functional model puts the workload's dynamic energy on
``clk``, and every model gives the leakage (doc/integration.rst, Power). Of
the leakage, 1.81 mW is the SRAM views' at every corner.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Release 1.3
   * - Workload power at SS
     - 97.52 mW
   * - Leakage at SS
     - 2.43 mW
   * - Leakage at TT
     - 1.89 mW
   * - Leakage at FF
     - 1.86 mW

Views
-----

The LEF and the bump view are byte for byte those of 1.1, so the top's
floorplan, pin routes and supply need no change. The Liberty models, the
netlist, the SPEF, the GDS and the SDCs are rewritten from the new layout and
must replace their 1.2 copies, as must the IR map and its data (VDD drops
2.18% at the workload's power, against 2.20% on 1.2). The abstract leaves out
the RVT implant layers, which the recovery's cells use, so that it stays the
1.1 view. Timing at the ports changes within the budgets, and the clock
arrival at the port registers moves by under 1 ps (doc/clock_arrival.rst).
``make signoff`` writes the views into ``build/handoff``, those of the 1.2
layout into ``build/eco1/handoff`` and those of the 1.1 layout into
``build/frozen/handoff``. ``make eco2-handoff`` writes them again from a built
recovery layout and its sign-off run.

Rebuilding earlier releases
---------------------------

You can rebuild an earlier release by checking out its commit and running
``make signoff`` with ``build/`` empty.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Release
     - Commit
     - Notes
   * - 1.3
     - ``32e6dd0``
     - Built from this commit (moved to ``5e23d04``, which changes only the
       abstract writer, before any view was written) and judged at
       ``59e8840``. ``make signoff`` builds 1.1, 1.2 and 1.3 in
       ``build/layout``, ``build/eco1/layout`` and ``build/eco2/layout``, with
       the 1.3 views in ``build/handoff``. Release 1.4 rebuilds the same three
       layouts.
   * - 1.2
     - ``fe11bca``
     - Built from this commit and judged at ``f5895b3``, which gives the same
       layouts. ``make signoff`` builds the 1.1 layout in ``build/layout``,
       signs it off with its views in ``build/frozen/handoff``, then the ECO
       in ``build/eco1/layout`` with the 1.2 views in ``build/handoff``
       (a checkout of 1.3 puts them in ``build/eco1/handoff``).
   * - 1.1
     - ``5038a41``
     - Any commit up to ``5f8693c`` rebuilds the same layout and views.
   * - 1.0
     - ``be744f0``
     - The layout flow changed in 1.1, so only this commit gives 1.0.

Release 1.2
===========

Release 1.2 changes one behaviour of the event counters. Because ``rtl/`` and
the 1.1 flow are frozen, the change is an ECO on the routed layout of release
1.1. It is the layout rel-7-eco1, built by ``make signoff`` from a clean
checkout of ``fe11bca`` and judged by ``make release`` at ``f5895b3`` on the
same build, whose ECO stage wrote the same layout again (runs/release-3.rst).
doc/eco.rst describes the patch.

For software
------------

* A clearing write to ``CNT_*`` that meets an increment of the same counter
  in one core cycle leaves the counter at 1, also when it was saturated.
  Releases 1.0 and 1.1 leave it at 0, so a driver that reads and clears
  ``CNT_RETRY`` or ``CNT_FAILED`` during traffic can miss one event a clear
  there. Note that events between the read and the clearing write are still
  cleared with the count, as before, since a read and a clear are two APB
  accesses. Registers, reset values, strobes, saturation and every other
  outcome are those of 1.1 (doc/interface.rst, Counters).

For integration
---------------

* The abstract and the bump view are byte for byte those of 1.1
  (``make eco1-abstract``), so the top's floorplan, pin routes and supply
  need no change.
* The netlist, the GDS, the SPEF, the timing models, the hand-off SDCs and the
  IR map change and must replace their 1.1 copies. The ECO adds 25 cells
  beside the counters in the register file and routes 50 nets. No port, pin,
  clock tree cell or placed cell of 1.1 moved.
* Port timing is that of 1.1 within 1 ps of data arrival. The clock arrival
  to balance (doc/clock_arrival.rst) is unchanged at 0.1 ps.

The ECO
-------

* ``eco/counter_clear.patch`` holds the RTL change and the unit testbench's
  ``counter_clear`` and ``counter_clear_reset`` tests, which count every
  collision on each of the eight counters and fail on the unpatched RTL (40
  and 86 mismatches). ``make eco1-mutants`` kills all 13 mutants of the
  changed lines. The twelve top-level runs and every other unit run pass on
  the patched RTL.
* The patched RTL, synthesized with the frozen script, equals the frozen
  synthesis at every register but bit 0 of the eight counters, and differs at
  exactly those (``make eco1-logic``). The patch on the frozen routed netlist,
  25 cells that reuse its nets, is proved equal to the patched synthesis
  before any layout (``make eco1-netlist``).
* ``eco/counter_clear.tcl`` adds the 25 cells with every 1.1 cell locked and
  routes only the nets whose pins change, holding every other routed net.
  Sign-off's ``frozen`` check judged the result, as the table below shows.
* No endpoint outside the patch lost more than 1 ps. The 170 endpoints behind
  the nets that the patch taps lost 1.0 to 4.9 ps and keep over 100 ps of
  setup slack. runs/clear-1.rst gives them and the worst path of each path
  class before and after the ECO.
* The ECO's own targets are goals of ``signoff/kelvin_aru_eco1.toml``, which
  includes the locked limits unchanged.

Sign-off
--------

From a clean checkout of ``fe11bca`` with ``build/`` empty, ``make signoff``
rebuilt the 1.1 layout (rel-7), whose whole run signoff-11 ended with this
line::

    SIGNOFF PASS kelvin_aru: 30 passed; not applicable: frozen, antenna, levels, faults

It then built the ECO, whose whole run signoff-12 ended with this one::

    SIGNOFF PASS kelvin_aru_eco1: 31 passed; not applicable: antenna, levels, faults

The project's checks gave 11 passed, 0 failed on each layout. The changes at
``f5895b3`` move the router's hold into ``tools/`` and touch records and
documents. On the same build at that commit, the ECO stage wrote the same DEF
again, and ``make release`` judged it with the same line as signoff-12. The
release run is
``signoff run signoff/kelvin_aru_eco1.toml --release``.
``signoff/pending`` held no row.

The figures of release 1.2 that release 1.3 replaces are given below, from
signoff-12 unless the Run column names one of the project's checks, which ran
on the same layout. Die area, macro area, the bench figures and the layers
read the same in signoff-12 as in the README's table.

.. list-table::
   :header-rows: 1
   :widths: 34 18 30 18

   * - Target
     - Limit
     - Release 1.2
     - Run
   * - Setup, func, SS, 5% OCV, 30 ps uncertainty
     - >= 0
     - +33.4 ps (worst over modes)
     - signoff-12 slack
   * - Hold, func and shift, every corner, 10 ps uncertainty
     - >= 0
     - +8.8 ps (worst over modes and corners)
     - signoff-12 slack
   * - Scan shift at 100 MHz, setup at SS
     - >= 0
     - +831.1 ps
     - signoff-12 slack
   * - Core clock insertion delay at SS
     - <= 350 ps
     - 269.1 ps
     - ``make eco1-checks`` (clock-skew)
   * - Core clock skew at SS, registers and SRAM clock pins
     - <= 80 ps
     - 43.8 ps
     - ``make eco1-checks`` (clock-skew)
   * - SLVT share of standard cells
     - <= 32%
     - 7.9% (5,256 of 66,444)
     - ``make eco1-checks`` (check-slvt)
   * - Static IR drop at peak workload power (3% at 1.25 times peak)
     - <= 2.4% a rail
     - VDD 2.20%, VSS 1.79% (estimate)
     - signoff-12 ir
   * - Starting utilization
     - 52%
     - 52.0%
     - ``make eco1-checks`` (check-utilization)
   * - Final utilization
     -
     - 54.2%
     - ``make eco1-checks`` (check-utilization)
   * - Port cell to pin, every signal port
     - <= 10 um
     - 4.42 um (``pclk``'s tree root), 2.67 um for the cells the flow places
     - ``make eco1-checks`` (port-cells)
   * - Router violations, DRC and LVS
     - none beyond a stock block's
     - 0 router violations, drc and lvs pass (sampled windows, black-box
       macros)
     - signoff-12 routing, drc, lvs
   * - Workload power at SS
     -
     - 99.2 mW (estimate)
     - signoff-12 power
   * - ECO: cells added, removed, resized, moved
     - 25, 0, 0, 0 (doc/eco.rst)
     - 25, 0, 0, 0
     - signoff-12 frozen and goals
   * - ECO: nets routed
     - <= 50
     - 50 (the 25 frozen nets whose pins changed and the 25 new ones)
     - signoff-12 frozen and goals
   * - ECO: endpoint slack lost outside the patch
     - <= 1 ps
     - 0.994 ps (func SS)
     - ``make eco1-timing``
   * - ECO: 1.1 frozen in ports, pins, pin order, outline, clock tree,
       placement, logic, M8 to M9
     - kept
     - kept, 8 registers excepted (bit 0 of each counter)
     - signoff-12 frozen

Views
-----

At release 1.2, ``make signoff`` built every view of the 1.2 layout from a
clean checkout into ``build/handoff/``, after the ECO's whole sign-off run,
and ``make eco1-handoff`` built them again from an existing ECO layout and
sign-off run. From release 1.3 the 1.2 views go to ``build/eco1/handoff/``.
The views of the 1.1 layout that the same run signs off first go to
``build/frozen/handoff/``.

The hand-off checks passed on the 1.2 views. The hand-off SDCs read in a plain
timing session with no warning. In the functional mode they give the port
slacks of the block's own constraints within 1 ps at every corner, and no port
reads more than 1 ps better than in sign-off's timing (``handoff-sdc``). The
abstract holds its 933 signal pins to their edges and layers and its supply
pins to the twelve bumps, and reads back with no warning
(``handoff-abstract``).

The static IR map at 1.25 times the peak power (``make eco1-handoff``, drawn
from the run's voltage data by ``scripts/ir_map.py``) peaks at 17.3 mV on VDD,
against 18.9 mV (3%), as in 1.1.

.. figure:: ir_map.png

   Static IR map at 1.25 times peak power, VDD and VSS (rel-6 hand-off)

.. figure:: ../runs/density.png

   Cell and wire density of the final layout (rel-7-eco1)

Release 1.1
===========

Release 1.1 is the layout rel-6, built by ``make signoff`` from a clean
checkout of ``5038a41`` and judged by ``make release`` at ``7e27341``, whose
changes since ``5038a41`` touch only the views and their checks. The RTL and
the outline are those of 1.0. It was signed off with the hand-off complete.

For integration
---------------

* Every signal port has one cell of its own within 4.5 um of its pin, and
  every pin net carries at most 4.6 um of wire and 0.48 fF (1.0: up to
  248.7 um and 33.2 fF, at ``rst_n``; 13.6 fF at the DMA pins). The worst
  pin net of each group is in runs/ports-1.rst.
* The timing models agree with the flat block within 0.6 ps in every port
  group at every corner, and no group's hold reads more than 0.1 ps better
  through a model. The 7 ps of extra DMA hold slack that 1.0 asked for is no
  longer needed.
* New scan shift models, ``kelvin_aru_shift_<corner>.lib``, in libraries of
  their own name, with the scan ports of all 16 chains and ``scan_en`` at the
  clock gates.
* The hand-off shift SDCs hold ``scan_en`` at the scan flops and the
  ``scan_out`` gates instead of at the port, so that plain OpenSTA times all
  32 scan ports. Their cell filters name the block's own cells.
* The abstract is unchanged in form. A top with a port facing each of its 933
  signal pins routes with no violation, and ``handoff-access`` checks it
  (runs/access-1.rst).
* The clock arrival to balance moves with the new tree: the mean ``clk``
  arrival at the port registers is 248.5 ps at SS (1.0: 261.8 ps), see
  doc/clock_arrival.rst. Every view of 1.0 must be replaced by its 1.1 copy.

Changes in the flow
-------------------

The records are in runs/.

* Every port cell is fixed at its pin before timing repair
  (``flow/port_cells.tcl``), and ``scan_en`` and ``test_mode`` have port
  buffers of their own. The floorplan and scan check in CI and the project's
  check ``port-cells`` hold every port cell within 10 um of its pin
  (runs/ports-1.rst).
* The timing models are written with each gate input timed alone, as OpenSTA
  and sign-off time it, because the router's default read the hold of
  ``up_data[83]`` 11 ps low (runs/timer-1.rst). ``handoff-model``, which
  failed in 1.0 on DMA hold, passes at SS, TT and FF.
* With ``scan_en`` held at the port, 12 of the 16 ``scan_in`` and 11 of the
  16 ``scan_out`` ports were untimed. The shift-mode models are checked as the
  functional ones are (runs/shift-1.rst).
* The placement moved with the fixed port cells. The 1.0 layout is not kept,
  because its port nets are what 1.1 corrects and every target is still met.

The figures moved as below. The port groups' setup slack fell because the
wire that ran between pin and port buffer now runs behind the buffer.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack (on a lane adder)
     - +37.4 ps
     - +33.4 ps
   * - Hold slack (at FF)
     - +9.1 ps
     - +8.8 ps
   * - Workload power at SS (estimate)
     - 98.9 mW
     - 99.2 mW
   * - Core clock insertion delay at SS
     - 286.4 ps
     - 269.1 ps
   * - SLVT share
     - 10.0%
     - 7.9%
   * - Setup slack, events port group
     - +219.6 ps
     - +146.1 ps
   * - Setup slack, upstream port group
     - +71.4 ps
     - +67.0 ps

Sign-off
--------

From a clean checkout of ``5038a41`` with ``build/`` empty, ``make signoff``
rebuilt the layout to GDS, and the whole run signoff-6 ended with this line::

    SIGNOFF PASS kelvin_aru: 30 passed; not applicable: frozen, antenna, levels, faults

The project's checks gave 9 passed, 0 failed. On the same build at
``7e27341``, ``make checks handoff`` gave 11 passed, 0 failed, and
``make release`` ended with the same verdict line. Its release run is
``signoff run signoff/kelvin_aru.toml --release``. A whole run with ``--record`` on the same build, signoff-7,
wrote the moved figures into runs/signoff.csv (runs/signoff-6.rst).

The commits from ``7e27341`` to ``5f8693c`` change views' checks, pictures,
records and documents. None changes the RTL, the constraints or a flow stage.
To rebuild release 1.1, check out ``5038a41``, or any commit up to
``5f8693c``, and run ``make signoff`` with ``build/`` empty. Release 1.2 adds
its ECO on top of this flow, and its checkout still rebuilds the 1.1 layout
first.

Release 1.0
===========

Release 1.0 was built and judged at commit ``be744f0``. The commits after it
up to ``b106a00`` change records and notes, and let ``make signoff`` build the
views where a check of the project fails. None changes the layout. To rebuild
release 1.0, check out ``be744f0`` and run ``make signoff`` with ``build/``
empty. Release 1.1 changes the layout flow, so only that commit gives the 1.0
views.

The RTL was frozen at commit ``776adba`` ("Hold back newer chunks until a
retried chunk gives back its slot"), after the first whole sign-off runs asked
for their last changes, and the outline was frozen with it.

The first estimate of 50,000 cells at ``LANES`` 16 left out most of the three
checksum trees and their accumulators, which take 53% of the synthesized cells
and do not scale with the lanes. ``LANES`` 8 gave only 4% fewer cells and
would miss the locked throughput goal, so ``LANES`` stays 16
(runs/synth-1.rst). The specification now gives the measured size, unit by
unit (doc/unit_size.rst, ``make unit-size``).

The flow's extraction matches sign-off's (runs/corr-1.rst). The flow's ECO
stage keeps 9 ps of hold, so that 8 ps remain for flat timing at the chip
top. The scan chains are ordered by clock leaf once the tree is built
(runs/order-1.rst). The worst path of each path class is in
runs/signoff-4.rst.

Views
=====

Each release hands over the views below, built by ``make signoff`` from a
clean checkout. No view is committed. doc/handoff.rst gives their formats and
checks. The integration notes (doc/integration.rst) give the clock arrival to
balance at each corner, the port table, the budgets, the internal hold margin,
the block's share of the IR budget and the power.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - File
     - Corners
     - Contents
   * - ``kelvin_aru.gds``
     - all
     - Layout. The SRAMs are black boxes with their LEF pins, to be merged
       with the SRAM layouts at the top.
   * - ``kelvin_aru.lef``
     - all
     - Abstract with the signal pins on M4 and M5, the supply pins on M9 under
       the bump pads, and M1 to M9 blocked over the die
   * - ``kelvin_aru_ss.lib``
     - SS, 0.63 V, 100 C
     - Functional timing model
   * - ``kelvin_aru_tt.lib``
     - TT, 0.70 V, 25 C
     - Functional timing model
   * - ``kelvin_aru_ff.lib``
     - FF, 0.77 V, 0 C
     - Functional timing model
   * - ``kelvin_aru_shift_ss.lib``, ``_tt``, ``_ff``
     - one each
     - Scan shift timing model (from 1.1)
   * - ``kelvin_aru_func_ss.sdc``, ``_tt``, ``_ff``
     - one each
     - Functional constraints with the port budgets as plain delays
   * - ``kelvin_aru_shift_ss.sdc``, ``_tt``, ``_ff``
     - one each
     - Scan shift constraints with the port budgets as plain delays
   * - ``kelvin_aru.v``
     - all
     - Routed netlist with the scan chains, without fill, decap and tap
       cells
   * - ``kelvin_aru.spef``
     - all
     - Parasitics of the routed layout. The kit has one extraction rule set
       for every corner.
   * - ``kelvin_aru.bumps``
     - all
     - The twelve VDD and VSS bumps with their pads
   * - ``kelvin_aru_ir.png``, ``kelvin_aru_ir.csv``
     - SS
     - Static IR drop map at 1.25 times the peak-workload power

Checks on the views
===================

``make checks`` runs four checks of the views beside the block's own:

* ``handoff-sdc`` reads each hand-off SDC in a plain timing session with the
  netlist, the SPEF and the kit's Liberty. It fails on any warning, on a
  functional port slack more than 1 ps from that of the block's own
  constraints, and on any port that reads more than 1 ps better than in the
  sign-off run.
* ``handoff-model`` times each corner's model in a top with one instance of
  the block and compares the worst setup and hold of each port group with the
  flat block, in the functional mode and, from 1.1, in scan shift.
* ``handoff-abstract`` holds the LEF's pins to their edges and layers, its
  supply pins to the bump view bump for bump, and reads it back beside the
  kit's technology LEF alone.
* ``handoff-access`` (from 1.1) routes a top to every signal pin of the
  abstract and fails on any router violation or unjoined pin.

The results of 1.0 are in runs/handoff-1.rst, those of 1.1 in
runs/ports-1.rst, runs/shift-1.rst and runs/access-1.rst.

Limits
======

* The SRAM views of the kit are typical only. The SRAM arcs of the models,
  slack at the SRAMs, power and IR drop are estimates.
* In 1.0 the timing models hold the functional mode only, and DMA hold reads
  up to 6.1 ps better through them than on the flat block.
* The hand-off SDCs hold for this layout only, since their port delays carry
  its clock arrivals.
