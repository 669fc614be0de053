Timing correlation with sign-off
================================

The ECO repaired hold to a margin of 5 ps in the router's own timing, and signoff-3 still found
+4.9 ps at FF. Sign-off extracts the final DEF once with OpenROAD's extractor and the kit's one
set of rules, gives every cut layer the kit's via resistance first, and times each mode and
corner in a session of its own on that one SPEF (ASAP7 has a single rule set, so its SS, TT and
FF parasitics are the same file). The flow extracted its database with the router's own
extractor.

Where the two part
------------------

The same rel-3 layout was extracted three ways and each SPEF compared net by net with
sign-off's, over its 72,851 nets:

=============================================  ==============  ================  ==========
Extraction                                     Total cap (pF)  Cap ratio median  Res ratio
=============================================  ==============  ================  ==========
Router's extractor (as the flow ran)           79.67           1.170             0.980
Router's extractor, corner and cut res set     79.67           1.170             0.980
OpenROAD from the DEF, no cut resistance       72.22           1.000             0.356
OpenROAD from the DEF, kit cut resistance      72.22           1.000             1.000
Sign-off                                       72.22           1.000             1.000
=============================================  ==============  ================  ==========

The router's extractor keeps less of the capacitance as coupling (18.4 pF against 31.2 pF
summed over nets) and finds 10% more in total. Neither the process corner nor the cut
resistance moves it, so the difference is the extractor's own model. The SPEF reading was not
the cause: the router's read_spef serves every corner of a session unless -corner is given, and
its ICG arcs left no register untimed in shift mode (check_setup finds no unconstrained
endpoint). The flow now extracts with OpenROAD from the DEF, with the kit's cut resistances
(``flow/extract.tcl``), both between the ECO's rounds and for the final timing.

Before and after
----------------

``scripts/correlate.py`` takes sign-off's 100 worst setup endpoints at SS and hold endpoints at
FF of each mode (signoff-3), and also setup at FF and hold at SS, and compares the flow's final
timing of the same endpoints on the same rel-3 layout, first on the router's SPEF (before) and
then on the new one (after). Differences are the flow's slack minus sign-off's, in ps, and none
of the 100 fell outside the flow's list. Before::

    mode   check  corner sign-off worst flow worst mean diff min diff max diff
    func   setup  ss               20.7       15.3     -9.25   -16.72    -3.94
    func   hold   ff                4.9        5.3     +0.35    -0.38    +1.59
    func   setup  ff              207.2      203.6     -3.38    -7.09    +0.52
    func   hold   ss               20.4       20.5     +0.52    -0.72    +1.67
    shift  setup  ss              830.9      827.8     -2.46    -6.65    -0.17
    shift  hold   ff                4.9        5.3     +0.34    -0.38    +1.59
    shift  setup  ff              914.1      912.8     -1.09    -3.64    -0.02
    shift  hold   ss               20.4       20.5     +0.54    -0.72    +1.67

After::

    mode   check  corner sign-off worst flow worst mean diff min diff max diff
    func   setup  ss               20.7       21.1     -2.16    -9.68    +0.51
    func   hold   ff                4.9        4.9     +0.01    -0.05    +0.06
    func   setup  ff              207.2      204.4     -1.36    -3.73    -0.35
    func   hold   ss               20.4       20.5     +0.01    -0.05    +0.06
    shift  setup  ss              830.9      830.9     +0.07    -2.61    +1.92
    shift  hold   ff                4.9        4.9     +0.00    -0.39    +0.06
    shift  setup  ff              914.1      914.1     -0.15    -2.58    +0.75
    shift  hold   ss               20.4       20.5     +0.01    -0.05    +0.48

Hold at FF now agrees within 0.4 ps on every one of the 100 endpoints, and the worst hold
slacks agree within 0.1 ps in every row. A few functional setup endpoints still read up to 9.7 ps
worse in the flow than in sign-off; the mean is 2.2 ps pessimistic, which errs on the safe
side, and their cause was not traced.

On rel-4, the layout that the new flow built with the matched extraction and signoff-4 judged,
the two timings agree as closely::

    mode   check  corner sign-off worst flow worst mean diff min diff max diff
    func   setup  ss               37.4       30.8     -2.68    -8.89    +0.84
    func   hold   ff                9.1        9.1     +0.00    -0.05    +0.37
    func   setup  ff              205.9      203.8     -0.69    -2.93    +0.40
    func   hold   ss               26.4       26.4     +0.00    -0.02    +0.04
    shift  setup  ss              831.5      831.5     +0.11    -3.08    +1.82
    shift  hold   ff                9.1        9.1     +0.00    -0.05    +0.37
    shift  setup  ff              914.5      914.5     +0.03    -1.80    +0.56
    shift  hold   ss               26.4       26.4     +0.00    -0.02    +0.04

The flow's worst functional setup endpoint is one of those that read worse in the flow; sign-off
finds +37.4 ps.

The margin
----------

With the two timings matched, the ECO's hold margin sets sign-off's hold slack directly, less
about 0.5 ps that the ECO's two-corner session reads better than a session of one corner. The
chip top costs a block 4 to 6 ps of hold in flat timing, so the ECO now keeps 9 ps, to leave 8
ps in sign-off's timing. On rel-4 the functional round started at +5.8 ps of hold at FF and
added 79 hold buffers to reach +9.1 ps; the shift round added 6 cells for the scan inputs, which
the margin of 5 ps would have needed too. Sign-off then found +9.1 ps of hold in both modes
(signoff-4). The larger margin cost about 79 cells and no setup slack.
