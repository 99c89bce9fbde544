r39: releases 1.5 and 3.1, first sign-off with the mended status crossing
=========================================================================

The mend (``cdc/rtl.patch``) went into a copy of release 1.4's sources, and
release 1.5 (``make cdc-layout``) and the derivative on that copy (``make
wide-layout``) were laid out on 4 threads each and signed off whole
(``make signoff-cdc``, ``make signoff-wide``, 6 jobs), on the working state
that became 1e828fb, before ``cdc/bench.patch`` joined the copy. The bench
therefore ran the twelve runs of release 1.4 without ``status_crossing``.

Before that, a simulation of ``pme_status_cdc`` alone swept 400 random
resets a seed (core resets of any length, one to four ``hclk`` edges of
``hresetn``, both together, and both followed by close fabric resets) and
timed every load of the register file against the last change of the
snapshot. The old file loaded less than 5 ns after a change 50 to 81 times a
seed, the mend never in 10 seeds. From an all-unknown start, the mend came to
a known state once both resets overlapped for three ``hclk`` edges or more.

============================== ======================== ========================
check                          release 1.5              release 3.1
============================== ======================== ========================
setup at SS, hold at FF        +21.0 ps, +7.5 ps        +17.3 ps, +7.6 ps
shift setup                    +709.7 ps                +486.6 ps
placed cells                   65,706                   64,526
cell area, routed wire         8,840.1 um2, 750,886 um  9,016.1 um2, 887,584 um
workload power                 33.93 mW                 30.79 mW
IR drop, VDD and VSS           0.38%, 0.36%             0.77%, 0.72%
crossings, frozen              9 of 9, 7 of 7           9 of 9, 7 of 7
verdict                        FAIL: record only        FAIL: record only
============================== ======================== ========================

``record`` failed in both as it must: release 1.5 has no row yet, and the
derivative's figures moved by more than 2% from release 3.0's (its wire by
4%). Every other check passed, the new synchronizers of ``drop``,
``dropped`` and the core's reset flag included. The project's checks passed
on both but one: the reading of ``views/release-1.5`` found the slow model of
``ahb_hrdata[10]`` 18.32 ps below the flat timing, 3.3 ps beyond the
specification's -15 ps bound, and bits 8, 9 and 11 of the bus 12.1 to 13.3 ps
below. The
model is pessimistic there, so a parent sees less slack than the block has.
The other 800 ports are within -8.62 and +4.12 ps. The lockstep of the
derivative against release 1.5 passed on four seeds.

What it decided
---------------

The mend needs no floorplan or flow change at 943 ps, so releases 1.5 and 3.1
close as they stand, and the bench run joins the copy before the closing
run. The model bound on four read-data bits of release 1.5 stays open.
