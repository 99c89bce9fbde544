r36: release 3.0, r33's floorplan routed, without spares
=========================================================

r33's layout went on through the clock tree, routing, the repair ECO and the
final database, with the tree started from the placed database
(``CTS_START=3_place``) because the derivative's spare grid did not exist
yet (4 threads, on 7dac71f with that setting given on the command line). The
sign-off's timing items then ran on the final DEF (``signoff run
signoff/pme_wide.toml --only slack,electrical``, 267 s).

================================ ============ ========= ===========
stage (flow's own extraction)    setup (ps)   TNS (ps)  hold (ps)
================================ ============ ========= ===========
clock tree, before repair        -39.5        -80.2     -6.0
clock tree, after repair         +19.1        0         +22.8
global route, before repair      -195.7       -11,608   +14.9
global route, after repair       -27.2        -171.6    +24.0
routed                           -11.4        -72.0     +23.6
final (after the ECO round)      -0.5         -0.5      +22.1
================================ ============ ========= ===========

Hold is at the fast corner. Global routing kept 9% of the die above what
detailed routing can fill, up to 140% over ``u_ram_l1_p1`` (18,266 tracks
over the adjusted capacity, none short of free tracks), and detailed routing
ended with no violation in 79 s. The final layout has 64,642 placed cells,
8,835.2 um2 of cells (55.5% of the core with macros and taps) and 17.3% SLVT.

The sign-off's timing passed: slack 39 of 39 items, setup +13.2 ps at SS and
hold +7.2 ps at FF, and electrical. The flow's extraction reads about 14 ps
worse than the sign-off's here.

What it decided
---------------

The drop-in die routes and times with r33's floorplan, so no RTL change is
needed outside the line store and the pixel input. The closing layout adds
the spare stage (r37). Not run here: the rest of the sign-off, the views and
the project's checks.
