r09: shared coding datapath, first layouts
==========================================

The RTL of release 1.1 reads the line store three cycles ahead of the bus,
runs the palette at edges -1 to 3, matches two colors a cycle and measures
the distortion once after the reuse decision (commit 7aafcf9). The locked
testbench passed on it unchanged at the first run, with
``read_to_bus_cycles`` 3, ``bus_to_commit_cycles`` 13 and 16.000 cycles a
block (``signoff run --only design,bench``, 13 of 13 items). Coverage and
mutants on that RTL (``--only coverage,mutants``): 99.86% of lines, 99.62% of
branches, 29 of 30 general mutants and 20 of 20 control mutants caught. The
survivor inverts the clock of the cost unit's edge-8 gate, so its registers
load half a cycle early from inputs that are already stable (see the
specification's Verification section).

Each SRAM then got a clock gate enabled by its chip enable (commit 24289b7),
after r08 showed that the SRAMs' clock pins draw 53.8 mW of the 61.0 mW that
the Liberty views give on the workload. Both layouts below used the release
1.0 flow settings, 4 threads, ``make final`` in the working build.

Synthesis
---------

=============================== =========== ===========
figure                          release 1.0 shared RTL
=============================== =========== ===========
synthesized cells               68,017      55,475
cell area (um2)                 9,190.6     7,431.4
worst synthesis slack (ps)      -242        -174
=============================== =========== ===========

The worst synthesis path is now the edge-9 distortion (``pal_index`` to
``u_cost.distortion``: index select of the reconstruction, then the pixel
distance), 174 ps short before placement. Release 1.0's worst was the
matcher's distance stage at -242 ps. Placement and its repair closed both.

Layouts
-------

========================================= ========== ========== ==========
figure                                    r06 (1.0)  shared RTL with gates
========================================= ========== ========== ==========
placed cells at placement                 79,133     66,264     n/a
placed cells, routed                      81,806     67,906     68,400
cell area, routed (um2)                   10,784.6   8,844.6    8,989.6
setup at SS, flow's report (ps)           +6.3       +13.8      +25.6
hold at FF, flow's report (ps)            +9.0       +8.6       +8.3
SLVT share                                19.9%      20.3%      25.8%
router markers                            0          0          0
workload power with estimate (mW)         83.83      n/a        34.12
========================================= ========== ========== ==========

The die follows the synthesized area: 459.76 x 93.69 um (43,075 um2), from
478.44 x 97.20 um. With the SRAM gates the macros' Liberty power on the
workload fell from 53.8 to 4.9 mW (``make power-groups`` on the second
layout). The gate stands where release 1.0's SRAM clock buffer stood, and the
clock-tree report gives the macros' arrivals 263 to 286 ps at the slow corner
against the registers' mean of 274 ps.

What limits the next step: about 13,000 cells that the layout adds, 10,000
of them repair and hold buffers, which r10 works on. Not run here: the whole
sign-off, DRC and LVS of these layouts, GDS.
