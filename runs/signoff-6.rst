=============================================
signoff-6 and release-2: release 1.1 (rel-6)
=============================================

rel-6 is ``make signoff`` from a clean checkout of ``5038a41`` with an empty ``build/`` on 8
threads. Its routed DEF is byte for byte that of the development run p2 (runs/ports-1.rst). The
hand-off checks and views were then run again on the same build at ``7e27341``, whose changes
since ``5038a41`` touch only the views and their checks and left every layout stage up to date,
and ``make release`` judged that commit.

::

    signoff-6  SIGNOFF PASS kelvin_aru: 30 passed; not applicable: frozen, antenna, levels, faults
    release-2  SIGNOFF PASS kelvin_aru: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` passed in signoff-6 with every figure within its tolerance of runs/signoff.csv, which
then still held rel-4's figures. Setup, hold and power moved (+37.4 to +33.4 ps, +9.1 to +8.8 ps,
98.9 to 99.2 mW), so the figures were written again by a whole run with ``--record`` on the same
build at ``ebd26e0``, signoff-7. It measured the same figures and ended with ``SIGNOFF PASS
kelvin_aru: 29 passed; not applicable: frozen, antenna, levels, faults, record``, since a run
that writes the record does not compare against it.

.. list-table:: Figures of rel-6 against rel-5
   :header-rows: 1

   * - Figure
     - rel-5 (signoff-5)
     - rel-6 (signoff-6)
   * - Setup slack, worst over modes and corners
     - +37.4 ps
     - +33.4 ps, a lane adder (``lane_array.g_lane[5].adder``) at func SS
   * - Hold slack, worst over modes and corners
     - +9.1 ps
     - +8.8 ps, at FF in both modes
   * - Scan shift setup at SS
     - +831.5 ps
     - +831.1 ps
   * - Clock insertion and skew at SS (``clock-skew``)
     - 286.4 ps, 45.0 ps
     - 269.1 ps, 43.8 ps
   * - Placed standard cells, SLVT share
     - 66,136, 9.96%
     - 66,419, 7.91%
   * - Utilization at the start and final
     - 52.04%, 54.00%
     - 52.04%, 54.21%
   * - IR drop at the workload's power, VDD and VSS
     - 2.20%, 1.78%
     - 2.20%, 1.79%
   * - Workload power at SS (estimate)
     - 98.95 mW
     - 99.24 mW
   * - Routed wire
     - not recorded here
     - 479,656 um, 0 router violations

The worst setup path stays in the lane adders, an internal path with no port, so the 4 ps lost
there come from the placement moving around the fixed port cells. The port paths lost setup slack
too, because the wire that ran between pin and port buffer now runs inside, behind the buffer.
Worst setup slack of each port group at func SS in plain OpenSTA (``handoff-model``'s flat
timing), rel-5 to rel-6: upstream +71.4 to +67.0 ps, downstream +46.3 to +41.7 ps, DMA +161.5 to
+159.6 ps, events +219.6 to +146.1 ps. Hold at the DMA inputs fell from +53.0 to +39.0 ps, since
the pin net no longer slows the edge. Every group stays above the worst internal path. The new
layout is kept: its port nets are the point of the release, every target is still met, and the
hold that sign-off found (+8.8 ps) is within 0.2 ps of the 9 ps that the ECO keeps.

.. list-table:: Project checks on rel-6
   :header-rows: 1

   * - Check
     - Result
   * - ``check-slvt``
     - PASS, 7.91% SLVT of 66,419 cells
   * - ``check-utilization``
     - PASS, 52.04% at the start, 54.21% final
   * - ``clock-skew``
     - PASS, insertion 269.1 ps, skew 43.8 ps at SS
   * - ``xprop``, ``scan-shift``, ``scan-order``
     - PASS
   * - ``port-cells``
     - PASS, 920 ports, the farthest cell 4.42 um from its pin (``pclk``'s tree root)
   * - ``handoff-sdc``
     - PASS, all 32 scan ports timed in every shift session
   * - ``handoff-model``
     - PASS, 6 of 6 sessions (func and shift at SS, TT and FF), every group within 0.6 ps
   * - ``handoff-abstract``
     - PASS
   * - ``handoff-access``
     - PASS, 933 of 933 pins routed and joined, 0 violations

In the ``make signoff`` at ``5038a41`` the own checks of that commit gave 9 passed, 0 failed;
``make checks handoff`` at ``7e27341`` gave the 11 above, 11 passed, 0 failed.

Not checked
===========

The items that README.md lists under what sign-off and the hand-off checks did not judge stand
for this run too. The worst paths of rel-6 were not listed by class (``make worst-paths``).
