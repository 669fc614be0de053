=============================================
access-1: top-level routes to the abstract
=============================================

The rel-5 hand-off abstract (``kelvin_aru.lef``) is written with ``-bloat_occupied_layers``, so
it blocks M1 to M9 over the whole die, pins included. This run routed a small top to every
signal pin of that abstract, beside the technology LEF alone, in the router and then in
OpenROAD. You repeat it with ``make handoff-access``, which reads ``$(HANDOFF)/kelvin_aru.lef``
and works in ``$(CHECKS)/handoff/access``.

Top level
=========

``scripts/access_top.py netlist`` writes a top module, ``kelvin_aru_access``, with one port for
each signal pin of the abstract and one instance of the block, ``u_block``. The router session
``scripts/access_top.tcl`` then sizes the die, fixes the block, lays the kit's tracks, places
each port with ``place_pin`` and routes with ``global_route`` and ``detailed_route`` on M2 to
M7.

===========================  ===============================================================
Item                         Value
===========================  ===============================================================
Die                          267.510 x 194.340 um
Block                        219.510 x 146.340 um, R0, fixed at (24.000, 24.000)
Margin                       24.000 um on each side
Ports                        933: west 267 and east 267 on M4, south 260 and north 139 on M5
Port shape                   that of the block pin it faces, 0.084 x 0.024 um (M4) or
                             0.024 x 0.084 um (M5), on the same track
Routing layers               M2 to M7
===========================  ===============================================================

The margin is 500 pitches of M4 and M5 (0.048 um). The kit's tracks on both layers then run
through the centres of the block's pins, as they did inside the block, so every port faces its
pin on one track. ``clk`` and ``rst_n`` sit at the southwest corner on the south edge (M5), and
their ports are on the south edge of the top.

Result
======

::

    access_top: ports placed, west 267, east 267, south 260, north 139
    [INFO DRT-0199]   Number of violations = 0.
    access_top: 0 violations after detailed routing, 0 in .../handoff/access/access_drc.rpt
    access_top: 933 nets, 933 routed
    access_top: 933 signal pins, 933 nets, 933 routed, 933 joined port to pin
    access_top: run time 1.3 s
    handoff-access: PASS

.. list-table:: Routed top on the rel-5 abstract, 3 threads
   :header-rows: 1

   * - Router
     - Nets routed
     - Port joined to pin
     - Violations
     - Run time
   * - The router
     - 933 of 933
     - 933
     - 0
     - 1.3 s (global route 0.3 s, detailed route 0.4 s)
   * - OpenROAD, same script
     - 933 of 933
     - 933
     - 0
     - 78 s

Every net is one straight wire on the pin's layer, 22,398 um in all (M4 12,821 um, M5 9,577 um),
with no via. The OpenROAD row ran the same script in ``openroad -threads 3`` (26Q2), outside
make. It found a planar access point on every pin (``#macroNoAp = 0``), and its
``drt::check_drc`` on the router's DEF found no violation either.

The obstruction did not keep either router off the pins. Every pin touches the die edge, and
each wire enters the block only within the footprint of its own pin. The west wire of
``up_data[0]`` ends at x = 24.024 um, 0.024 um into a pin that reaches 24.084 um::

    - up_data[0] ( PIN up_data[0] ) ( u_block up_data[0] ) + USE SIGNAL
      + ROUTED M4 ( 12 40572 ) ( 24012 * ) ;

Both routers accepted the obstruction under a pin as that pin's own metal. A wire drawn by hand
about 2 um past the same pin into the block was a short on M4 in the router's ``drt::check_drc``
and in OpenROAD's, so the obstruction still holds everywhere else. The abstract was therefore
not cut, and ``scripts/write_views.tcl`` is unchanged. The router's abstract writer has no option
that opens the obstruction around pins (``-bloat_factor``, ``-bloat_occupied_layers`` and
``-edge_detail`` only).

.. figure:: access-corner.png
   :width: 60%

   Southwest corner of the routed top on the rel-6 abstract of release 1.1, M4 (green) and M5 (red) only. The
   block's obstruction is the pink area (M5 drawn over M4). The two vertical wires are ``clk`` and ``rst_n``,
   and the horizontal ones are the lowest west pins (``up_data``).

The check
=========

``handoff-access`` fails when a net has no wire, when a wire does not join its port to its block
pin in one piece, when the detailed router's last violation count is not 0, or when its report
lists a violation. The join is checked on the routed DEF by ``scripts/access_top.py check``,
which builds each net from its wire segments, vias, port and block pin. A session that prints no
violation count or writes no report fails too.

It was run on a copy of the rel-5 abstract in which four pins, one on each edge, were moved
0.5 um in from the die edge, under the obstruction. The session places such a port on the nearest
edge and names the pin, so that the route is still tried.

::

    access_top: pin up_data[0] lies 0.500 um inside the west edge
    [WARNING DRT-9910] 8 violations are left after 33 rounds; this layout does not close.
    access_top: 8 violations after detailed routing, 8 in .../handoff/access/access_drc.rpt
    access_top: run time 67.8 s
    handoff-access: FAIL

The router forced each of the four wires through the obstruction on other layers, so the join
check passed on that copy and the violation count failed it.

.. list-table:: Before and after
   :header-rows: 1

   * - Abstract
     - Router
     - OpenROAD
     - ``handoff-access``
   * - Four pins set 0.5 um back under the obstruction
     - 8 shorts with ``u_block``, two on each of the four nets (M2 and M3, or M6 and M7), after
       56 to 78 s in three runs
     - stops at pin access (``DRT-0073 No access point for u_block/apb_paddr[0]``)
     - FAIL
   * - rel-5 as released
     - 0 violations, 933 of 933 joined
     - 0 violations, 933 of 933 joined
     - PASS

The join check alone failed on two hand-edited copies of the routed DEF, one with a piece of
wire of ``up_data[100]`` left apart from its net, and one with the wire of ``up_data[0]`` stopped
12 nm short of its pin::

    net up_data[100]: the wire does not join port up_data[100] on M4 to pin up_data[100] on M4 in one piece

The DEF as routed passed it, and so did a copy whose wire just touches the pin.

On the rel-6 abstract of release 1.1, ``handoff-access`` in ``make checks`` gave the same result:
933 of 933 nets routed and joined, no violation. The picture above is of that run.

The picture is drawn by ``make access-picture`` in OpenROAD with ``-gui`` under
``QT_QPA_PLATFORM=offscreen``, since the router draws none.

Not checked
===========

* No router but these two was tried. A router that holds a pin to the obstruction of its own
  block would find every pin covered, and the abstract would then need the obstruction cut back
  around each pin on its layer.
* Ports that do not face their pins, and so need jogs along the block edge, were not routed.
* The M9 supply pins were not routed, since the top has no grid.
