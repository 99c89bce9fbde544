r21: release 1.3, closing whole sign-off from a clean checkout
==============================================================

A clean clone of commit 774b1d7 with an empty build folder was built by
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``, started in a process
group of its own. It took 52 minutes (3,120 s) on this machine:

1. release 1.1 from the frozen sources, synthesis to GDS and views, its whole
   sign-off with ``--record``, its own checks and the reading of
   ``views/release-1.1``;
2. release 1.2: the patched copy, its synthesis, the patch, the ECO stage,
   the final database, GDS, views and picture, its whole sign-off, its own
   checks, the four-state reset simulation on the patched RTL, the pin-order
   comparison and the reading of ``views/release-1.2``;
3. release 1.3: the spare stage on release 1.2's ``6_final.odb``, the final
   database, GDS, views (models from ``flow/timing_model.tcl``) and picture,
   the whole sign-off of ``signoff/pme_spare.toml`` with ``--record``, the
   spare report, the spares' leakage, the own checks on the spare layout,
   the four-state reset simulation, the pin-order comparison and the reading
   of ``views/release-1.3`` with the model table's bounds.

Every part passed, and make ended with exit 0. Release 1.1's ``6_final.def``
has the same checksum (6dabcb91) as in runs r12 and r17, and release 1.2's
the same (37901d7f) as in r17, so ``runs/signoff.csv`` changed only by the 16
new ``pme-spare`` rows, committed as 954f2e5. Release 1.3's ``6_final.def``
(md5 3e57737c) equals that of the working build of the same sources, and the
``rebuilt`` checks of all three configurations passed.

Report excerpt
--------------

::

    SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS pme-eco: 30 passed; not applicable: antenna, levels, faults, record

Release 1.3 (``signoff/pme_spare.toml``)::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  frozen       8 of 8 items passed, 131 s
            note: clock_tree: frozen.except allows 64 changes
            note: netlist: frozen.except allows 512 changes
    PASS  equiv        6 of 6 items passed, 96 s
    PASS  slack        39 of 39 items passed, 174 s
    PASS  rtl          7 of 7 items passed, 432 s
            note: not a full proof: 865 of 19637 compare points rest on 20000 random cycles ...
    PASS  ir           2 of 2 items passed, 565 s
    PASS  drc          3 of 3 items passed, 800 s
            note: the deck ran on 92 of the die's 460 windows; --seed draws others
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS pme-spare: 30 passed; not applicable: antenna, levels, faults, record

Own checks on the spare layout::

    check_spares: PASS: 512 spares in 32 groups of 16, every input on its group's tie-low,
      no output load, every logic cell within 30 um of a group
    reach      63833 logic cells, the farthest 27.34 um from its nearest group (limit 30 um)
    check_floorplan: PASS: ... 16 chains (187 hclk, clk 368-369 flops), 64 spare flops on no chain
    scan_chain_order: PASS: 16 chains, 5716 flops (64 spare flops on no chain), ...
    check_vt_share: PASS: SLVT 14241 of 64345 cells = 22.1% (limit 32%), ...
    SCAN-SHIFT PASS (6416 bits over 16 chains)
    pin order north, south, east, west: equal to doc/pins
    read_views_sdc: check_setup: 64 clock pins of spare flops on a tie-low, not counted
    read_views: PASS: views/release-1.3 read by openroad, sta and KLayout

Frozen figures against the goals
--------------------------------

======================== ================= ===============================
figure                   goal              r21
======================== ================= ===============================
cells_added              exactly 512       512
cells_moved              0                 0
cells_removed            0                 0
cells_resized            0                 0
nets_rerouted            at most 372       186 (32 tie-low nets, 154
                                           neighbors)
placed_cells             at most 70,000    64,345
die_area_um2             42,500 to 43,500  43,069
======================== ================= ===============================

The picture of the layout with the 32 groups ringed,
``doc/images/pme_spare_layout.png``, is this run's
``build/pme_spare/9_spare.png``. The spares by kind are inv 64, buf 32, nand2 64, nor2 64, and2 32, or2 32,
aoi22 32, oai22 32, xor2 32, sdfh 64, tielo 32 and tiehi 32, by flavor RVT
325, LVT 91 and SLVT 96. The stage took out 7,057 fill and decap cells and
put fill back. The worst group centre stood 0.74 um from its grid point.

Timing before and after
-----------------------

============================== ================= =================
figure                         release 1.2       release 1.3
============================== ================= =================
setup at SS, ``func``          +25.6 ps          +25.6 ps
hold at FF, ``func``           +8.0 ps           +8.0 ps
setup at SS, ``shift``         +711.7 ps         +711.7 ps
worst ``clk`` setup, flow      +17.1 ps          +17.1 ps
worst hold at FF, flow         +8.2 ps           +8.2 ps
clock skew, port skew          41.7, 24.4 ps     41.7, 24.4 ps
IR drop, VDD and VSS           0.44%, 0.43%      0.44%, 0.43%
workload power (sign-off)      33.961 mW         33.962 mW
wire length                    739,239 um        739,553 um
============================== ================= =================

Both columns are from this run. The flow's figures are each build's final
report on its own extraction. The worst setup path at SS runs from
``u_coder.u_palette.pal_index[19]`` to ``u_coder.u_cost.distortion[114]``,
as in release 1.2 (r17), and the worst hold path at FF is the scan link from
``u_coder.u_cost.recon[80]`` to ``recon[110]``.

The spares' leakage at the typical corner is 0.928 uW
(``make spare-power``), 0.04% of the layout's 2.49 mW leakage there and
0.003% of the 33.96 mW workload power. Their inputs are tied, so they draw
no switching power.

Models against flat timing
--------------------------

``make spare-read-views`` read ``views/release-1.3`` with the derates and
the port tables' reference arrivals (``clk`` 259.31 ps late and 221.48 ps
early at SS, 170.63 and 147.69 ps at FF, against means of 240.39 and 159.16
ps). The flat columns are the tables' figures. On five ports the tables equal
the sign-off's own endpoint figures of this run to 0.01 ps (``fifo_ready``,
``nbr_valid`` and ``pix_ready`` setup at SS, ``blk_valid`` setup at SS,
``ahb_haddr[7]`` hold at SS and FF).

=============== ========= ========= ========= ========= ========= =========
interface       SS setup  SS setup  model     FF hold   FF hold   model
                flat      model     less flat flat      model     less flat
=============== ========= ========= ========= ========= ========= =========
``pix_*`` in    202.63    200.47    -2.16     23.53     24.87     +1.34
``pix_*`` out   83.51     78.61     -4.90     136.47    136.39    -0.08
``blk_*`` out   108.90    104.84    -4.06     59.29     59.37     +0.08
``nbr_*`` in    169.12    168.97    -0.15     13.45     13.34     -0.11
``mode_*`` out  149.71    144.76    -4.95     81.31     81.36     +0.05
``fifo_*`` in   62.93     63.02     +0.09     67.83     66.96     -0.87
``fifo_*`` out  70.61     65.87     -4.74     71.66     71.72     +0.06
``ahb_*`` in    889.30    888.77    -0.53     11.10     10.88     -0.22
``ahb_*`` out   658.15    657.70    -0.45     55.74     55.76     +0.02
``hresetn`` in  839.02    838.75    -0.27     28.51     26.30     -2.21
=============== ========= ========= ========= ========= ========= =========

Before the writer's fix, release 1.2's committed models read as
``make read-views`` read them read the same groups from -8.4 to +27.1 ps
against flat at SS and from -2.1 to +17.1 ps at FF (run r20).

Not checked
-----------

* DRC covered 92 of the die's 460 windows, as the sign-off draws them.
* ``rtl`` rests 865 of its 19,637 compare points on random cycles;
  ``equiv`` proved the final netlist equal to release 1.2's synthesis.
* The model reading compares each port group's worst port only, and does not
  bound hold through the slow model or setup through the fast one.
* The SRAMs have typical-only views and no layout, so every figure through
  them is an estimate.
