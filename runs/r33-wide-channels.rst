r33: release 3.0, floorplan attempt with blocked channels and an hclk band
==========================================================================

Same macro places as r32, with two changes, through placement and the
global-route probe (``make wide-probe``, 4 threads, on the working state
that became 7dac71f):

- soft placement blockages over both line channels above the strip under
  the macros (``WIDE_CHANNEL_BLOCKAGE = soft``), so that global placement
  leaves them to the macros' pins, and legalization and repair may still
  use them;
- every register and clock gate on ``hclk`` (190) in a placement region over
  the west band (``flow/wide_hclk_region.tcl``, ``GLOBAL_PLACE_HOOK``), beside
  the AHB-Lite and scan pins.

====================================== ================= =================
figure                                 r32               r33
====================================== ================= =================
placed cells                           66,752            63,389
SLVT                                   20.9%             16.6%
setup at SS, ideal clocks              +30.2 ps          +30.5 ps
hold                                   +21.2 ps          +23.5 ps
tracks over adjusted capacity          82,776            20,326
die above what routing can fill        22.7%, to 144%    9.5%, to 138%
gcell edges short of free tracks       0                 0
nets across ``u_ram_l0_p1``            1,538             832
nets across ``u_ram_l1_p0``            1,509             860
nets across ``u_ram_l1_p1``            1,479             1,230
====================================== ================= =================

The worst paths stay in the coding datapath (+30.5 ps, ``level_sum[30]`` to
``pal_colors[20]``; +31.0 ps, ``pal_index[9]`` to ``distortion[57]``), and no
endpoint fails. The router's verdict on the global route is that most such
dies close.

.. image:: ../doc/images/pme_wide_congestion_r33.png

The congestion is now over the lower pair's east macro alone, a column 33 um
wide. The nets across it, grouped by the registers that they join
(``scripts/crossing_nets.py``), are the block's pixels from the palette
input register to the palette (385), bus bits between the bus register and
their pins (179), read bits of the lower line on their way to the buffer
select (175), and 435 nets of combinational cells, mostly the select's
outputs: the placer put the buffer select, the palette input register, the
write data register and the row assembly at the west edge of the logic
region. The ``hclk`` registers all stand in the west band.

What it decided
---------------

This floorplan is taken forward. Two other arrangements were tried at the
same stage to bring the count over ``u_ram_l1_p1`` down (r34, r35), and
neither did; the routed result of this one is r36.
