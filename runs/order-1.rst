Scan chains ordered by clock leaf
=================================

The chains are stitched by location right after the first global placement, so that placement
sees their nets, but the clock tree does not exist then. On rel-3, 5,447 of the 12,118 shift
paths ran between flops on different leaf buffers. Leaves differ in arrival by up to the tree's
skew, and a shift path has little more than a flop's clock-to-QN to absorb it, so each such
path that started early and ended late needed hold delay. rel-3 carried 6,615 hold buffers, of
which 4,447 sat on scan inputs::

    hold_buffers total 6615
    hold_buffers functional 2142
    hold_buffers functional+scan 26
    hold_buffers scan 4447

A stage between the tree and its timing repair (``flow/scan_order.tcl``) now groups the flops by
the cell that drives their clock pin, orders the groups in a serpentine of 15 um strips by their
centres and the flops within each group by nearest neighbour from the end of the previous group,
splits the core flops evenly over chains 0 to 14 and orders the ``pclk`` flops of chain 15 alone.
It removes the old repeaters and the buffers that repair had put on the old shift paths, and
links each chain again between its ``scan_in`` buffer and its ``scan_out`` gate with new
repeaters. What held before still holds: sixteen chains, ``pclk`` alone on chain 15, core chains
of 803 or 804 flops, no chain ending on a synchronizer's first stage, and the ``scan_en`` buffer
tree. The stage reports::

    scan_order: 5447 leaf changes along the chains as stitched
    scan_order: 12052 flops on 363 clock leaves
    scan_order: 82 flops on 3 clock leaves
    scan_order: 364 leaf changes along the chains in leaf order

rel-4 is the release build with the new stage, from a clean checkout (``make signoff``). Its ECO
also keeps 9 ps of hold instead of 5 (``corr-1.rst``). The scan shift run passes through every
chain of the final netlist, and ``scan-order`` traces every chain in the final DEF.

=====================================  ===========  ===========
Figure                                 rel-3        rel-4
=====================================  ===========  ===========
Hold buffers after the tree            4,527        1,379
  on scan inputs                       3,356        171
Hold buffers in the final layout       6,615        3,314
  on scan inputs                       4,447        364
  on functional paths                  2,142        2,948
  on both                              26           2
Standard cells, final                  69,315       66,136
Design area, cells and macros (um2)    16,685       16,504
Workload power (mW, estimate)          98.7         98.95
Hold slack, func, sign-off (ps)        +4.9         +9.1
Hold slack, shift, sign-off (ps)       +4.9         +9.1
Setup slack, func SS, sign-off (ps)    +20.7        +37.4
=====================================  ===========  ===========

Hold buffers on scan inputs fell by 92%, and the layout lost 3,179 cells and 181 um2. Functional
paths gained 806 hold buffers. Their count after the tree is about the same as before (1,207
against 1,164); the rest come from the repair at global route, which ran on the changed
placement, and 79 from the ECO's larger margin.

What still needs hold buffers on scan inputs
--------------------------------------------

``scripts/hold_buffers.py`` traces each hold buffer on a scan input back to the flop or port
that launches the shift path::

    hold_buffers scan input, chain head, from scan_in: 4
    hold_buffers scan input, clock leaf change: 316
    hold_buffers scan input, same clock leaf: 46

* 316 buffers sit on the 364 paths where a chain passes from one leaf's group to the next. The
  groups are ordered by position, not by arrival, so about half of these crossings go from an
  early leaf to a later one. Ordering the groups of each chain from late leaves to early ones
  would remove most of them, at the cost of longer shift wires.
* All 46 buffers between flops on one leaf follow an SLVT flop (``SDFHx*_ASAP7_75t_SL``, 337 of
  the 12,134 flops), whose clock-to-QN is about 23 ps at FF. Less the 10 ps hold uncertainty and
  the SI hold time of 5 to 8 ps, such a path keeps about 7 ps, short of the 9 ps margin. For
  example (router timing at FF, shift mode)::

      regfile.injector_arm[0]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)   23.1  193.6
      hold10188/Y (HB1xp67_ASAP7_75t_L)                             11.9  205.5
      regfile.injector_beat[0][2]$_DFFE_PP_/SI                            205.5
      both on clkbuf_leaf_33_clk; slack 20.1 ps with the buffer

* 4 buffers are on the paths from the ``scan_in`` ports to the first flop of a chain, whose
  minimum input delay of 0 leaves them short of the flop's hold time.
