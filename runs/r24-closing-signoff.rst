r24: closing run of release 1.4, all four releases from a clean checkout
========================================================================

A clean clone of 592ba58, with ``build`` a link to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` (81 minutes, exit 0).
It built release 1.1 from synthesis to GDS, the release 1.2 ECO, the release
1.3 spare stage and the release 1.4 metal-only stage, and ran all four
sign-off configurations, the project's own checks on each layout and the
reading of each views folder. The figures are recorded in
``runs/signoff.csv`` (commit 32b3dfb). ::

    SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS pme-eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS pme-spare: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS pme-metal: 30 passed; not applicable: antenna, levels, faults, record

Releases 1.1 to 1.3 unchanged
-----------------------------

The three earlier layouts came out as in run r21, and each ``rebuilt`` check
found its committed views equal to the built ones (6, 6 and 8 files):

========= ====================== ==========================
release   ``6_final.def`` md5    r21
========= ====================== ==========================
1.1       6dabcb91               6dabcb91
1.2       37901d7f               37901d7f
1.3       3e57737c               3e57737c
1.4       ebefe52c               (r23 trial: ebefe52c)
========= ====================== ==========================

The change
----------

The patch and the stage gave the same result as in the trial r23, byte for
byte in the stage's report and its endpoint tables:

============================ ===================================================
change                       as built
============================ ===================================================
``err_nbr_missing``          pin B of ``_070520_`` (AND3) moved from
                             ``net50941`` (``~captured``) to ``eco_net_10``
                             (``~captured & ~pattern_off``), proved by SAT
``err_nbr_extra``            D from ``spare_g19_and2_1`` (AND2x2, RVT), inputs
                             the old D net ``_016761_`` and ``metal_net_1``,
                             the output of ``spare_g19_or2_1`` (OR2x2, RVT)
                             on ``_017529_`` (``~window``) and ``eco_net_1``
                             (``blk_pattern_off``'s QN), proved by SAT
spares used                  2, both of group g19, cut from ``spare_g19_low``
nets rerouted                9: the 8 with changed pins and ``net39502``
layers changed               M1 to M7 and V1 to V6 only; M8, M9, V7 and V8 with
                             0 changes in ``frozen``
frozen (13 items)            0 changes in each, 4 cells allowed by ``except``
============================ ===================================================

::

    PASS  frozen       13 of 13 items passed, 157 s
            note: netlist: frozen.except allows 4 changes
    PASS  goals        11 of 11 items passed
            cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0),
            nets_rerouted 9 (at most 18), placed_cells 64345 (at most 70000)
    PASS  equiv        6 of 6 items passed, 103 s
            5741 of 5741 registers' next states proved equal to the synthesised netlist
    PASS  rtl          7 of 7 items passed, 519 s
            note: not a full proof: 877 of 19637 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 967 s
            100 % (at least 85), 30 of 30 caught; 100 % (at least 70), 20 of 20 caught
    PASS  coverage     3 of 3 items passed, 175 s
            99.859 % lines (706 of 707), 99.62 % branches (262 of 263)
    PASS  gatesim      24 of 24 items passed, 626 s
    PASS  drc          3 of 3 items passed, 987 s
            note: the deck ran on 92 of the die's 460 windows; --seed draws others

The picture below is ``10_metal_detail.png`` of this build, made by
``flow/metal_picture.tcl`` (``make metal-layout``) and scaled to 1,600
pixels: the die from x = 255 to 375 um and y = 0 to 45 um, signal wires
hidden, with the eight rerouted nets and the two spares highlighted. The
spares sit at the lower left of the bright cluster, the long wire to the
right is ``eco_net_10``'s new branch to ``_070520_`` and the left branch
runs to the register. The README's picture is ``10_metal.png`` of the same
build, with the two spares ringed.

.. image:: ../doc/images/pme_metal_detail.png
   :alt: the change's corner of the die with the rerouted nets highlighted

Timing before and after
-----------------------

==================================== ================= =================
figure                               release 1.3       release 1.4
==================================== ================= =================
setup at SS, ``func``                +25.6 ps          +25.6 ps
hold at FF, ``func`` and ``shift``   +8.0 ps           +8.0 ps
setup at SS, ``shift``               +711.7 ps         +711.7 ps
output setup at SS, ``func``         +70.6 ps          +69.0 ps
clock skew, port skew                41.7, 24.4 ps     41.7, 24.4 ps
workload power                       33.962 mW         33.963 mW
static IR drop                       0.44% / 0.43%     0.44% / 0.43%
wire length                          739,553 um        739,653 um
models against flat, SS setup        -4.95 to +0.09    -4.93 to +0.09
models against flat, FF hold         -2.21 to +1.34    -2.21 to +1.34
==================================== ================= =================

Both columns are from this run. On the flow's extraction the stage's tables
match r23's: the changed register's hold at FF 59.1 to 27.4 ps and setup at
SS 528.5 to 485.6 ps, no other endpoint's hold down by more than 1.3 ps, the
worst setup (+17.1 ps) and hold (+8.2 ps) unchanged, and no port group moved
by more than 1.6 ps in the views' port tables (r23 gives the table).

The project's own checks
------------------------

``make signoff-metal`` then passed every check on the 1.4 layout and RTL:
the floorplan check (64 spare flops on no chain), the withdrawn macro, the
SLVT share (22.1% in the final DEF), the scan shift through all 16 chains
(6,416 bits), the four-state reset simulation on release 1.4's RTL, the same
simulation failing as it must on the faulty decision unit (``ERRORS reads
0000000X after a stray nbr_valid``), the spare report with the used list
(``512 spares in 32 groups of 16, 2 used as listed and wired with a load``,
g19 14 free), the four pin orders equal to ``doc/pins``, and the reading of
``views/release-1.4`` within the model table's bounds.

Not checked
-----------

DRC ran on 92 of 460 windows in each release. ``rtl`` rests 877 compare
points on random cycles. The SRAMs' figures are estimates. The spare
flip-flop procedure is shown by no run.
