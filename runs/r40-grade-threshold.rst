r40: release 2.1, the grade's SLVT share with the mend
======================================================

The grade on release 1.5's copy (``make grade-layout``, 4 threads) stopped at
the clock tree: SLVT 32.2%, over the flow's 32% bar, which is the
specification's on the final layout. The mend changes only the status
crossing, but synthesis came out different: 58,641 cells with 27.5% SLVT,
against 25.9% in release 2.0. The repair at placement, which sizes every cell
together, started from -331.3 ps at 833 ps (1,586 endpoints) and ended at
+21.4 ps with 31.7% SLVT after 53,655 threshold swaps, and the tree's buffers
added the rest.

Three changes were tried at placement, each on the same global placement in a
scratch build folder, and judged there or at the tree:

====================================== ============ ======= ============ =====================
repair at placement                    setup (ps)   SLVT    placed cells verdict
====================================== ============ ======= ============ =====================
every cell together (release 2.0's)    +32.8        31.7%   67,057       32.2% at the tree
failing paths alone                    -253.0       27.4%   n/a          repair did nothing
no threshold swaps                     -15.3        23.8%   71,956       over the 70,000 goal
SLVT barred during the repair          -36.7        4.1%    72,131       over the goal
every cell, then SLVT back to LVT      +30.4        10.3%   67,057       kept
where 40 ps of slack stays
====================================== ============ ======= ============ =====================

The router's own power recovery (``-recover_power``) changed no cell here, so
the recovery is the project's own: ``flow/threshold_recovery.tcl`` takes every
SLVT cell whose outputs keep at least ``GRADE_VT_MARGIN`` (40 ps) of setup
slack, slackest first, to the LVT cell of the same size and keeps the swap
only if its slack still keeps the margin. It returned 14,320 of 21,126 SLVT
cells in 110 s. The grade then went on: +4.9 ps after the tree's repair
(11.8% SLVT), -3.8 ps after routing by the flow's extraction, and the ECO round
on its own extraction left one endpoint at -0.04 ps. The sign-off's timing on
that layout (``--only slack,clocks,electrical``) passed slack (39 of 39) and
electrical.

What it decided
---------------

The grade recovers thresholds after its repair at placement. The setting is
the grade's alone, so releases 1.5 and 3.1 are unchanged. The grade's whole
sign-off follows in the closing run (r41).
