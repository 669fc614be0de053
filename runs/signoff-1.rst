signoff-1: first whole sign-off run
===================================

The first whole run judged the eco-4 layout of the RTL as it stood before the
verdict and sequencer fixes, built into a separate folder with the same flow.
It reached every check, and the checks that read the layout's netlist stopped
at once::

    ERROR rtl          0 of 1 items passed, 52 s
            error run: yosys exited with 1: .../layout/final.v:339778: ERROR: Cannot add cell
            `\scan_en_buf_0_0' because a signal with the same name was already created

The scan stitching stage named each buffer of the scan-enable tree and its output net alike.
The router and the timer accept that, but the netlist reader of the sign-off checks does not,
so rtl, structure, crossings, equiv, power and ir ended as errors, and parasitics found 528
nets it could not match. The nets of the tree now end in ``_net``.

The rest of the run passed on that layout: lock, size, design, placement, lvs, coverage,
electrical, slack (36 of 36), corners, grid, bench, macros, routing, sdc and drc. The rebuilt
check failed because the committed IR source list had gained its header line after that
layout was built.

===================  ============================
Check                signoff-1
===================  ============================
Errors               rtl, structure, crossings, equiv, power, ir (netlist name clash)
Failed               parasitics (same cause), rebuilt (header line)
Passed               lock, size, design, placement, lvs, coverage, electrical, slack,
                     corners, grid, bench, macros, routing, sdc, drc
Not reached          gatesim, clocks, constrained, exceptions, goals, record (run stopped)
===================  ============================
