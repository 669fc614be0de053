==========================================
ports-1: port cells at their pins (rel-6)
==========================================

In release 1.0 (rel-5) the placer pulled many port buffers far from their pins. 400 of the 920
signal ports that have a cell had it more than 10 um away, up to 246 um for ``rst_n``, whose
buffer sat beside the reset synchronizer, and 133 um for the ``up_chunk`` bits. The DMA nets ran
under the staging SRAMs with up to 14 fF to their first cell. ``scan_en`` and ``test_mode`` had
no port buffer at all, since ``buffer_ports`` skips inputs under case analysis: ``scan_en`` drove
the 16 ``scan_out`` gates and two slew buffers straight from the pin.

Change
======

``flow/port_cells.tcl`` places each port's cell on the free site nearest its pin and fixes it
there. Global placement calls it right after ``buffer_ports``, so that the placer places the logic
behind fixed buffers, and detailed placement calls it again before repair, once the scan port
cells exist. ``test_mode`` and ``scan_en`` get a ``BUFx4`` of their own. The cells and the pin
nets are kept from repair, so no repair or hold buffer comes between a pin and its cell, and the
shift ECO no longer opens the ``scan_in`` pin nets to hold repair. The search stops the flow if a
cell finds no site within 10 um; the bound is derived in doc/plan.rst (Port cells).

The first run, p1, also kept the net behind the new ``scan_en`` buffer from repair. Sign-off found
17 pins over the 320 ps slew limit on it (``scan_en_buf_1_0/A`` 416 ps at SS), where the port net
of rel-5 had been given two slew buffers by repair. That net is open to repair from p2 on, and
p2 passed electrical and slack. rel-6, built by ``make signoff`` from a clean checkout of
``5038a41``, has a routed DEF identical to p2's.

Port nets
=========

Wire length from the routed DEF and total capacitance from sign-off's extraction (``SS.spef``),
by ``make port-nets`` (``scripts/port_nets.py``). The worst port is the one with the most
capacitance. The clock ports count their tree's root buffer as the first cell.

.. list-table:: Net between each pin and its first or last cell, rel-5 (signoff-5) and rel-6
   :header-rows: 1

   * - Group
     - Ports
     - rel-5 worst port
     - rel-5 99th pct
     - rel-6 worst port
     - rel-6 99th pct
   * - upstream
     - 267
     - ``up_chunk[4]``, 129.1 um, 17.59 fF
     - 132.6 um, 16.99 fF
     - ``up_ready``, 2.6 um, 0.19 fF
     - 2.4 um, 0.17 fF
   * - downstream
     - 267
     - ``dn_chunk[7]``, 54.2 um, 8.24 fF
     - 54.2 um, 7.02 fF
     - ``dn_ready``, 2.6 um, 0.19 fF
     - 2.3 um, 0.17 fF
   * - DMA
     - 258
     - ``dma_data[119]``, 59.8 um, 13.56 fF
     - 62.2 um, 12.68 fF
     - ``dma_data[52]``, 2.7 um, 0.31 fF
     - 2.7 um, 0.29 fF
   * - APB
     - 77
     - ``apb_prdata[27]``, 12.6 um, 2.31 fF
     - 13.8 um, 2.31 fF
     - ``pclk``, 4.6 um, 0.48 fF
     - 4.6 um, 0.48 fF
   * - events
     - 15
     - ``evt_valid``, 21.1 um, 2.79 fF
     - 21.1 um, 2.79 fF
     - ``evt_code[0]``, 2.8 um, 0.26 fF
     - 2.8 um, 0.26 fF
   * - scan
     - 34
     - ``test_mode``, 24.7 um, 2.52 fF
     - 24.7 um, 2.52 fF
     - ``scan_out[11]``, 2.8 um, 0.27 fF
     - 2.8 um, 0.27 fF
   * - clk and rst_n
     - 2
     - ``rst_n``, 248.7 um, 33.24 fF
     - 248.7 um, 33.24 fF
     - ``clk``, 2.7 um, 0.19 fF
     - 2.7 um, 0.19 fF

The farthest port cell on rel-6 is ``pclk``'s tree root, 4.42 um from its pin, which the tree
builder places; the farthest cell that the flow places is 2.67 um away (``evt_valid``). 13 ports
drive or read no cell (the unread ``apb_pwdata`` bits and ``apb_penable``) and are left out of
the table.

Checks
======

The floorplan and scan check in CI (``make check-floorplan`` on the placed DEF) now holds every
port cell to 10 um and fails on a port with more than one cell; ``port-cells`` in ``make checks``
does the same on the routed layout with the clock roots. On rel-6's placed DEF with the cell of
``up_data[83]`` moved 37.7 um east::

    check_floorplan: port cells: 918 ports judged, the farthest up_data[83] at 39.96 um (bound 10.0 um); 13 ports drive or read no cell
    check_floorplan: ports: FAIL (1)
      port up_data[83]: its cell input547 lies 39.96 um from the pin, over 10.0 um

The unit tests of the check fail on a synthetic layout with a scan port buffer moved and with a
second cell on the ``scan_en`` pin net.

Timing models
=============

With the short pin nets and the models written with each gate input timed alone
(runs/timer-1.rst), ``handoff-model`` passes at every corner in both modes. Model minus flat block,
worst slack of each group, setup / hold in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - upstream
     - -0.0 / +0.0
     - -0.1 / -0.0
     - -0.1 / -0.0
     - +0.6 / +0.0
     - +0.3 / -0.0
     - +0.3 / -0.0
   * - downstream
     - -0.0 / -0.0
     - -0.1 / -0.0
     - -0.1 / -0.1
     - -0.0 / -0.0
     - -0.1 / -0.0
     - -0.1 / -0.1
   * - DMA
     - -0.1 / +0.1
     - -0.2 / +0.0
     - -0.1 / -0.1
     - -0.0 / +0.1
     - -0.1 / +0.0
     - -0.1 / -0.1
   * - events
     - +0.1 / +0.0
     - +0.2 / -0.1
     - +0.2 / +0.0
     - +0.4 / +0.0
     - +0.4 / -0.1
     - +0.3 / +0.0
   * - APB
     - -0.0 / -0.1
     - -0.0 / -0.1
     - -0.0 / -0.1
     - +0.1 / -0.1
     - +0.0 / -0.1
     - +0.0 / -0.1
   * - scan
     - not in this mode
     - not in this mode
     - not in this mode
     - +0.5 / +0.0
     - +0.3 / -0.0
     - -0.1 / -0.0

DMA hold, 2.9 ps optimistic at SS and FF in rel-5, now reads +0.1 ps at SS, within the 1 ps that
the check allows. The largest single port difference in any session is 0.6 ps (``dn_data[202]``
setup, func SS). Models of p2, whose layout is rel-6's, in ``make handoff-model``.

Not checked
===========

* The layout of the ports was judged by the pin-to-cell distance and the pin net's length and
  capacitance only. No top-level timing of a real link partner was tried.
* The flow's own placement-stage repair still times two inputs on one net as switching together
  (runs/timer-1.rst); only the model writer turns that off.
