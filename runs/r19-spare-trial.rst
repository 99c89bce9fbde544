r19: release 1.3, the spare stage's trials and a trial sign-off
===============================================================

The spare stage (``flow/spare_cells.tcl``) ran three times on release 1.2's
``6_final.odb`` of the working build (the r17 build of 890e5ac, ``6_final.def``
md5 37901d7f), each with 4 threads, before its plan settled at commit e803bcf.
The last layout was then signed off with every check but ``rebuilt``,
``levels``, ``faults`` and ``record`` (``signoff run signoff/pme_spare.toml
--only ... --out build/signoff/spare-trial2 -j 8``, 29 minutes), because its
views were not written yet.

The three stage runs
--------------------

The first plan had 38 groups: 13 columns of two rows in the band, and one or
two in each gap between macros above it. Its placement report read::

    total displacement       7096.3 u
    max displacement           70.1 u

The ten groups meant for the gaps above the band were legalized down into
the band, up to 33 um from their grid points. The rows end under the line
store's halo, and the only rows above the band are in the channel between
the two FIFO macros, so the gaps between line-store macros hold no cells at
all. The grid now takes its channels from the rows that lie above the band,
which leaves the FIFO channel alone. With the ten gap groups gone, 13 columns
left the worst logic cell 29.3 um from a grid point, 0.7 um inside the
limit, against group centres that the trial placed up to 2.9 um off their
points. The columns went up to 15 (30.5 um apart), which gives 32 groups and
a worst case of 27.1 um at the grid points.

The second run, with fill taken out 6 um along the row and three rows up and
down of each point, legalized four spare flip-flops 23.5 to 27.3 um from
their grid points (``max displacement 27.3 u``). A flip-flop is 1.35 um wide,
and the fill gaps in the freed windows of groups g08, g24 and g26 were shorter
than that. The window went to 10 um and five rows, and the stage now fails
when a spare lands more than 12 um from its grid point. The third run moved
no spare more than 5.9 um, with 7,057 fill cells taken out and put back.

Trial sign-off
--------------

The first sign-off of the frozen table counted 480 cells added against the
plan's 512. With only ``frozen`` and ``goals`` run on a copy of the DEF in
which each tie-high's output was on a net, it counted 512, so the command
does not count a cell none of whose signal pins is on a net. The stage now
puts each tie-high's output on a net of its own with no load
(``spare_gNN_high``), and the layout was built again: the same placement and
routing, 512 cells added. Excerpt::

    PASS  frozen       8 of 8 items passed, 288 s
            note: clock_tree: frozen.except allows 64 changes
            note: netlist: frozen.except allows 512 changes
    PASS  slack        39 of 39 items passed, 399 s
    PASS  rtl          7 of 7 items passed, 822 s
            note: not a full proof: 865 of 19637 compare points rest on 20000 random cycles ...
    PASS  drc          3 of 3 items passed, 1382 s
            note: the deck ran on 92 of the die's 460 windows; --seed draws others
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PARTIAL pme-spare (not signed off): 29 passed; not applicable: antenna;
        not run: rebuilt, levels, faults, record

Spares and what moved
---------------------

======================== ===============================================
figure                   trial layout
======================== ===============================================
groups                   32 (30 in the band, 2 in the FIFO channel)
spares                   512: inv 64, buf 32, nand2 64, nor2 64, and2 32,
                         or2 32, aoi22 32, oai22 32, xor2 32, sdfh 64,
                         tielo 32, tiehi 32
flavors                  RVT 325, LVT 91, SLVT 96
area                     63.9 um2, 0.73% of 8,764.5 um2
share of placed cells    0.80% of 64,345
fill taken out           7,057, put back after placement
cells added              512 (goal 512)
start cells moved,       0, 0, 0
removed, resized
nets rerouted            186: the 32 tie-low nets and 154 neighbors
farthest logic cell      27.34 um from its nearest group (limit 30)
spares' leakage (TT)     0.928 uW, 0.04% of the layout's leakage
======================== ===============================================

The 186 rerouted nets set the specification's estimate for the goal, which is
twice it, 372.

Timing before and after
-----------------------

============================== ================= =================
figure                         release 1.2 (r17) spare trial (r19)
============================== ================= =================
setup at SS, ``func``          +25.6 ps          +25.6 ps
hold at FF, ``func``           +8.0 ps           +8.0 ps
setup at SS, ``shift``         +711.7 ps         +711.7 ps
worst ``clk`` setup, flow      +17.1 ps          +17.1 ps
worst hold at FF, flow         +8.2 ps           +8.2 ps
clock skew                     41.7 ps           41.7 ps
wire length                    739,239 um        739,550 um
port skew                      24.4 ps           24.4 ps
workload power (sign-off)      33.961 mW         33.962 mW
============================== ================= =================

The flow's figures are from each build's final report, on its own
extraction. The spares moved no path's slack, since they load nothing that
release 1.2 drives and no start cell moved.

Not checked in this run
-----------------------

``rebuilt`` (release 1.3's views were not written yet), ``levels``,
``faults`` and ``record`` did not run, and the project's own checks ran
afterwards and apart (they passed: floorplan with 64 spare flops on no
chain, withdrawn macro, SLVT 22.1%, scan shift through 16 chains, spare
report). DRC covered 92 of 460 windows as the command draws them.
