r01: trial synthesis and placement at HISTORY_DEPTH 32
======================================================

The first full-size synthesis and placement, at the planned depth of 32, with
the RTL as it stood before its first commit (d3347e2). That RTL was never
committed, so these figures can't be rebuilt. They stay here for the decision
they led to. Timing is at the
slow corner with ideal clocks and wires estimated from the placement.

The cell count decided the depth. The coder alone is most of the block, and
the matcher scales with the depth, so 32 entries gave about twice the
estimated size::

    standard cells   94066   (synthesis)
    placed cells     109535  (taps and endcaps aside)
    clk   setup worst slack   19.5 ps
    hclk  setup worst slack  151.2 ps

Right after global placement the worst paths were in the matcher's minimum
trees (``tree[1].stored_keys`` to ``best_colors`` at -458 ps), and timing
repair cleared them.

========================= ============ ============
figure                    depth 32     depth 16
========================= ============ ============
synthesized cells         94,066       69,244
placed cells              109,535      78,836
core (um)                 509.3 x 102.1 477.0 x 95.6
clk setup / hold (ps)     +19.5 / +19.8 +23.4 / +14.8
========================= ============ ============

We set ``HISTORY_DEPTH`` to 16, the smallest allowed depth and the one
nearest the estimate of 48,000 placed cells. The depth-16 column is run r02.
Not checked here: hold with a clock tree, routing and extraction.
