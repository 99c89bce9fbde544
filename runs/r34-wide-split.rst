r34: release 3.0, floorplan attempt with the logic region between the pairs
===========================================================================

The upper pair stood east of a 27 um west band and the lower pair west of
the FIFO pair, with the logic region (120.65 um) between them
(``WIDE_PAIR_CENTRE = split``), with r33's channel blockages and ``hclk``
band, through placement and the global-route probe (4 threads, on the
working state that became 7dac71f). The idea was that each pair's reads and
writes would cross one macro only.

====================================== ================= =================
figure                                 r33               r34
====================================== ================= =================
placed cells                           63,389            68,552
setup at SS, ideal clocks              +30.5 ps          +27.2 ps
die above what routing can fill        9.5%, to 138%     13.7%, to 187%
gcell edges short of free tracks       0                 9,022
nets across the worst macro            1,230             2,017
====================================== ================= =================

The worst crossing moved to the lower pair's west macro (x = 274 um): the
coding datapath spread from the logic region over the lower pair to the
band under the FIFO, and the FIFO's write side and the neighbor and mode
ports all lie east of it. The router judged the result unlikely to close.
Rejected; r33's arrangement stays.
