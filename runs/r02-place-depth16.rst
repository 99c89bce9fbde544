r02: placement at HISTORY_DEPTH 16
==================================

Synthesis and placement of commit 87f81b2 (RTL of 51e4e70) at depth 16, with
scan flops swapped in, 16 chains stitched and clock gates in. Timing is at
the slow corner (SS, 0.63 V, 100 C) with ideal clocks, 30 ps setup
uncertainty and 5% derates, and wires estimated from the placement::

    Size
      core                 476.982 x 95.580 um, 45589.9 um2
      utilization          54.9% (cells 10578.2, taps 91.1, macros 14348.0 um2)
    Cells
      placed cells         78836 (taps and endcaps aside)
      flops                6489, of which scan 6482
      clock gates          37
      SLVT                 13120 (16.6%, limit 32%)
      clk   setup worst slack      23.4 ps
      hclk  setup worst slack     144.7 ps

The worst ``clk`` paths run from the palette's output registers (edge 5)
into the matcher's distance registers (edge 6), and from the palette's level
sums to its mean colors. The north row of macros is 423.8 um wide against a
core of 477.0 um, so 53 um are left between the line store and the FIFO
pair (DR6).

The placed design met the 5% bar of the trial netlist with margin, so no RTL
stage was split. Hold, the clock tree, routing and extraction were not run
here.
