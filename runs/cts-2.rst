SRAM clock pins on the register tree
====================================

Each SRAM clock pin is driven by a buffer of its own, placed in the channel beside the pin. The
question was which net of the register tree feeds that buffer.

In cts-1b the buffer was a sibling of the nearest ungated leaf buffer, fed from the leaf's input
net. The SRAMs then arrived with the registers of that leaf or a little later, since the feed
ran 15 to 53 um to reach the channel and the buffer drove the SRAM's 25 fF clock pin. That put
an SRAM at the latest arrival of the whole tree, and repair after the tree put 553 hold buffers
onto SRAM inputs to meet their 50 ps hold time.

In cts-2 the buffer was fed from the input net of that leaf's parent, one stage earlier. An
earlier SRAM clock gives its inputs room for the hold time, and its read data, which leaves
218 ps after the clock, more time to the registers it feeds. Hold buffers on SRAM inputs fell to
130. The tree's branches differ in depth, however, and two SRAMs whose parent sat higher in the
tree were clocked a whole stage early, which set the skew::

    clock ss clk sinks 11796 insertion_ps 293.2 skew_ps 59.8 registers 265.3 to 293.2 srams 233.4 to 260.5
      ss sram staging.bank[0].macro[1].ram.macro/clk        233.4
      ss sram staging.bank[1].macro[1].ram.macro/clk        237.6

cts-3 keeps the parent's net but times the tree once the SRAMs hang on it, and moves each SRAM
that leads the first register by more than 20 ps back to its leaf's input net. In cts-3 that
moved the two SRAMs above::

    cts: staging.bank[0].macro[1].ram.macro/clk at 222.6 ps, over 20 ps ahead of the first register at 254.3 ps, moved to clknet_5_2__f_clk

==========================  ==========  ==========  ==========
Figure at global route, SS  cts-1b      cts-2       cts-3
==========================  ==========  ==========  ==========
SRAM feed                   leaf        parent      parent, or leaf if 20 ps early
Insertion (ps)              342.3       293.2       293.2
Skew (ps)                   33.5        59.8        45.6
SRAM arrivals (ps)          up to 342   233 to 261  248 to 275
Hold buffers on SRAM pins   659         169         not counted
Setup WNS (ps)              +11.1       +26.0       +11.7
==========================  ==========  ==========  ==========

cts-1b had LVT clock buffers and cts-2 and cts-3 SLVT ones, so only the skew and the SRAM
columns compare the feeds. The floorplan change of route-1 gave a different placement and tree,
in which the rule moved eight of the fourteen SRAMs (route-2: 49.1 ps of skew at global route,
45.6 ps extracted). On the newer netlist of route-3 it moved seven, for 42.8 ps at global route
and 41.0 ps extracted.

The rule looks at SS alone and at the arrivals before timing repair. Its effect at FF was not
checked separately, though the extracted FF skew was 34.6 ps in route-2 and 29.0 ps in eco-3.
