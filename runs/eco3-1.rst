==================================================================
eco3-1: the verdict latency patch on release 1.3's routed database
==================================================================

The layouts of ``make eco3-layout`` in the development build on 8 threads, each from release
1.3's routed database (``build/eco2/layout/12_checked.odb``) and each timed with
``make eco3-timing`` on the sign-off extractor's parasitics, every endpoint in both modes at SS
and FF. Every patch netlist was first proved equal to a synthesis of the patched RTL by
``make eco3-netlist`` (EQUIVALENT in each case). Release 1.3's worst setup at SS is +35.1 ps, and
its two ready registers start at +36.2 ps (``up_input.ready``) and +36.0 ps (``dma_input.ready``).

Runs
====

===  ========================================================  ===========  ===========  =====================
Run  Change                                                    up ready     DMA ready    Worst elsewhere
===  ========================================================  ===========  ===========  =====================
A    Patch synthesized for area (193 cells), register outputs  -94.0 ps     -158.7 ps    1,171 endpoints lost
     read directly, replay hold ORed into the admission term                             over 1 ps through the
                                                                                         patch, up to 183.5 ps
B    Synthesis with port and register budgets, the current     -27.9 ps     -5.3 ps      up to 66.3 ps lost
     transfer chosen last, replay hold from registers alone                              through the patch
C    A ``BUFx2`` tap beside each register that the gates       +4.8 ps      -10.9 ps     -4.7 ps at
     read, SLVT join gates                                                                ``head_entry[245]``
D    The current transfer's budget at 780 ps, the replay hold  +2.7 ps      +5.7 ps      -31.6 ps at
     in four cells of its own reading registers directly                                  ``head_entry[245]``
E    The admission term rebuilt from registers in six cells    +1.9 ps      +15.1 ps     -0.6 ps at
     (the replay hold inside), in place of the OR                                         ``head_entry[245]``
F    As E, the six cells beside the term's loads               +1.7 ps      +14.4 ps     -11.0 ps
G    The term built by hand, the late ``up_queue_count`` in    +2.4 ps      +14.7 ps     -18.6 ps
     the last gate
H    As G, split in two terms: the admission gate takes the    +2.4 ps      +14.7 ps     none under 0
     term without ``head_valid``, the replay start the whole
===  ========================================================  ===========  ===========  =====================

In A the patch's own logic was too deep (area mapping, chains of adders) and its wires long, and
the replay hold reached the admission of every beat (``normal_admit``, the block's critical cone)
through six gates. In B the current downstream transfer still passed six gates, because the
patch synthesis had been given budgets from an ideal clock at 0; corrected to the routed block's
arrivals (the register clock at about 268 ps, ``dn_ready`` at 550 ps from the mean arrival), the
pop goes through two. In C and D the remaining loss on the ready registers came from loading the
registers' outputs: ``sequencer.step[1]``, an RVT flop, took 115 ps to its output with the patch's
wire on it, so each net that the gates read gained only a tap buffer beside its driver.

The admission term then set the worst path. Release 1.3 gives ``remap5570``, the AND that admits
a normal beat, its latest input (``up_input.head_valid`` through two gates) at 485 ps, and the term
``midchunk | replay_queue_count == 0`` at 472 ps. Any gate in series with that term costs the
block's critical cone its delay, so E replaced the term instead of ORing into it, and H fed the
admission gate a term without ``head_valid``, which that gate reads itself, leaving the slow
``dma_input.head_valid`` output (389 ps) to the replay start alone. Placing the cells beside the
loads (F) lengthened the wires from the registers, and one inverter driving two far gates cost G.

Run H
=====

::

    verdict_latency: 305 cells added, 412 new nets, 98 nets tapped, 3 nets rewired
    verdict_latency: 1080 fillers removed under the new cells, 451496 put back, 128 new fillers in the gaps
    verdict_latency: global route, setup -6.2 ps and hold 49.3 ps at up_input.ready$_DFF_P_/D
    verdict_latency: global route, setup 7.9 ps and hold 82.6 ps at dma_input.ready$_DFF_P_/D
    verdict_latency: 415 patch nets, 69884 routed nets held
    verdict_latency: 0 router violations left

=================================  ==============  ==============  ==============  ==============
Endpoint                           func SS setup   func FF hold    shift SS setup  shift FF hold
=================================  ==============  ==============  ==============  ==============
``up_input.ready``, release 1.3    +36.2 ps        +47.7 ps        +5,553.9 ps     +54.5 ps
``up_input.ready``, patched        +2.4 ps         +39.6 ps        +5,536.4 ps     +39.6 ps
``dma_input.ready``, release 1.3   +36.0 ps        +71.6 ps        +9,036.0 ps     +71.6 ps
``dma_input.ready``, patched       +14.7 ps        +82.1 ps        +5,614.0 ps     +82.1 ps
Worst of the layout, patched       +2.4 ps         +9.05 ps        +766.6 ps       +9.05 ps
=================================  ==============  ==============  ==============  ==============

The worst hold (+9.05 ps at ``apb_bridge.response_error`` in both modes) is release 1.3's and did
not move. At SS 157 endpoints (func) and 130 (shift) lost more than 1 ps on paths that pass no
patch cell or tapped net, at most 6.6 ps at ``sequencer.replay_beat[1]``, which keeps 254.8 ps;
four ports among them (``up_ready``, ``dn_valid``, ``evt_valid`` and ``regfile.acc_rdata[7]``'s
register) lost 1.1 to 1.7 ps, from the coupling of new wires beside old ones, and are judged
against their budgets by sign-off. The global-route estimate of the stage read the two ready
registers 8 ps (up) and 7 ps (DMA) below the extracted figures.

The permit paths into the ready registers now end in the patch's AND gate. Into
``up_input.ready`` the worst path comes from the sequencer's chunk opening (``sequencer.step[2]``
through the permit terms of release 1.3), with the gate's 23.4 ps added; into ``dma_input.ready``
it comes from the checksum checker's result (``checksum_checker.result_slot``, the retry request
that closes the ports) through release 1.3's permit, with the gate's 18.4 ps added. The patch's
own paths into the two gates, from the registers and from ``dn_ready`` through the pop, are not
the worst.

Not run
=======

The stage was not rerun for a repeat in this record; the release build rebuilds it.
