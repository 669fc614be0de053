=============================================================
release-10: release 1.8, make signoff from a clean checkout
=============================================================

``make signoff THREADS=8`` from a clean clone of ``4fca02a`` with ``build/`` a link to an empty
folder (rel-14), started at 23:26 and ended at 01:02 (1 h 36 min). It built the frozen layout of
release 1.1, laid out the three products, signed each off one whole run at a time, and ran the
function lane and each product's checks and views beside the sign-off lane. make exited 0.

A first start at ``7f79f81`` was stopped after five minutes, since the block's checks in the
development build had just failed for want of a rule for the recovered layout's extraction in
the block's own make; ``4fca02a`` builds it with the recovery stage.

Sign-off runs
=============

==========  ======================  =======================================================  =========  ====================
Run         Level                   Verdict                                                  Time       Largest process,
                                                                                                        machine peak
==========  ======================  =======================================================  =========  ====================
signoff-64  ``kelvin_aru_block``    SIGNOFF PASS, 30 passed; not applicable: lock, antenna,  18.8 min   10.6 GB, 28.3 GB
                                    levels, faults
signoff-65  ``kelvin_aru_fast``     SIGNOFF PASS, 31 passed                                  17.2 min   12.2 GB, 33.9 GB
signoff-66  ``kelvin_aru_compact``  SIGNOFF PASS, 31 passed                                  16.8 min   9.4 GB, 31.1 GB
==========  ======================  =======================================================  =========  ====================

The lock check of signoff-64 found no lock folder beside the clone and was not applicable; it
was compared in the development run signoff-63 (2 of 2 passed) and, once the folder was linked
beside the clone, in signoff-65 and signoff-66. Each run's record check compared its figures with
the rows of the development runs (18 of 18 passed each), so setup, hold, power, cell counts and
wire length are those of signoff-61 to signoff-63. A comparison of the two builds' reports found
all 102 figures of each run equal but the RTL simulation time::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kelvin_aru_compact: 31 passed; not applicable: antenna, levels, faults

The routed DEFs of the frozen layout, the block (``block/recovery/final.def``), the grade and the
derivative equal the development build's byte for byte (``cmp``). The block's GDS differs in
1,626 bytes, at the library and structure headers where GDS keeps its time stamps; it was not
examined further.

Lanes
=====

The function lane ran the block's benches (unit benches 19 passed, admission testbench 10
passed with its two listed misses at ``LANES`` 8, port-level benches 4 passed, twelve runs in
Verilator and in the four-state simulator), the latency mutants (32 of 34 killed, 2 listed
survivors, ``taken_queued_chunk`` proved equivalent at both lane counts), ``mend-tests`` (every
port-level test fails as listed on the three released copies, none passes) and the inject and
special sweeps (300 seeds each, none failed). The block's, the grade's and the derivative's own
checks gave 12, 12 and 13 passed, 0 failed, the grade's abstract and bump view equal the block's,
and the derivative's lane ran its benches (22 unit, 10 admission, 4 port-level, 12 and 12 top
level), the halt cause mutants (38 of 38 killed) and its sweeps (none failed).

Release runs
============

``make release`` in the same build (``block-release``, ``fast-release``, ``compact-release``, each
``signoff run --release`` in a folder of its own), 01:03 to 02:02, exit 0::

    SIGNOFF PASS kelvin_aru_block: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS kelvin_aru_fast: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS kelvin_aru_compact: 31 passed; not applicable: antenna, levels, faults

Not run here: the back-pressure sweeps at 300 seeds (``block-sweep``, ``compact-sweep``), which
ran in the development build only (largest 17 cycles at ``LANES`` 16 on both copies; at ``LANES``
8 the ``stall_last`` test stops on its watchdog, doc/release.rst, Open items).
