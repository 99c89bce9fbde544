r32: release 3.0, trial of the derivative's RTL on the first floorplan
=======================================================================

The derivative's RTL (release 1.4's with ``wide/rtl.patch``) went through
synthesis, the floorplan, the grid, scan and placement at 943 ps, with clock
gates, OCV derates and uncertainty in (``make wide-place``, 4 threads, on
cd20ef4). The first floorplan is the plan's: the lower pair's channel centred
on the pixel pins, the upper pair one halo west of it, a west band and a
logic region east of the pairs, channels open to placement. The placed
layout was then routed globally by ``make wide-probe``
(``flow/global_route_probe.tcl``, the routing stage's layers and
adjustments, 50 rounds, congestion allowed), which also counts the nets that
cross the middle of each line macro.

Floorplan and placement
-----------------------

======================================= ====================================
figure                                  trial
======================================= ====================================
synthesized cells, cell area            56,482, 7,584.3 um2
starting utilization                    52.2% (macros 14,284.2 um2)
channels (982 and 818 used pins)        36.13 um (line), 30.08 um (FIFO)
west band, logic region                 31.86 um, 115.84 um wide
placed cells                            66,752 (taps aside)
SLVT                                    20.9%
setup at SS, ideal clocks               +30.2 ps, TNS 0
hold                                    +21.2 ps
======================================= ====================================

No endpoint failed at placement. The worst paths by class, all in the
coding datapath:

====== ================================================= ===========================================
slack  start                                             end
====== ================================================= ===========================================
+30.2  ``u_coder.u_palette.pal_index[25]``               ``u_coder.u_cost.distortion[155]``
+31.4  ``u_coder.stage_q[4]``                            ``u_coder.u_matcher.distance[215]``
+33.4  ``u_coder.u_palette.pal_colors[1]``               ``u_coder.u_matcher.distance[165]``
+37.1  ``u_coder.u_palette.level_sum[114]``              ``u_coder.u_palette.pal_colors[22]``
+476.1 ``u_ahb_slave.data_addr[0]``                      ``ahb_hrdata[5]`` (hclk)
====== ================================================= ===========================================

Global route
------------

The route did not close: 82,776 tracks over the adjusted capacity on 35,730
gcell edges, 22.7% of the die above what detailed routing can fill, up to
144%. The nets across each line macro:

================================ ======== ========== =======
line (middle of)                 nets     tracks     share
================================ ======== ========== =======
``u_ram_l0_p0``, x = 51.6 um     170      1,247      14%
``u_ram_l0_p1``, x = 121.0 um    1,538    1,247      123%
``u_ram_l1_p0``, x = 156.2 um    1,509    1,247      121%
``u_ram_l1_p1``, x = 225.6 um    1,479    1,247      119%
================================ ======== ========== =======

The tracks are M6 over the macro and M2 and M4 in the strip under it, after
the router's reduction (1,001, 136 and 110). The plan's estimate over the
lower pair's east macro was about 940 nets against 1,070 tracks.

.. image:: ../doc/images/pme_wide_congestion_r32.png

The congestion map (``scripts/congestion_map.py`` on the router's report)
and the placement picture show the cause. Global placement spread the coding
datapath into both line channels, which were wide enough (36 um) to get rows:
7,349 cells in the upper channel and 13,356 in the lower one, among them 457
palette registers. The ``hclk`` logic went there too (the register file,
``u_config_cdc`` and ``u_status_cdc``), while the west band stayed almost
empty (214 cells). The band under the FIFO stayed empty as well. Every net
between the datapath in a channel and the rest then crosses a macro on M6.

What it decided
---------------

Timing is not the problem of this floorplan; routing is. The next attempt
(r33) keeps the coding datapath out of the channels and the ``hclk`` logic
in the west band. Not run here: the tree, detailed routing, the testbench
and the sign-off.
