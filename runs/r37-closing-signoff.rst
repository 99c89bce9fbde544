r37: closing run of release 3.0, all six configurations from a clean checkout
==============================================================================

A clean clone of 3f292c0 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` (129.5 minutes, exit 0). It built
release 1.1, the 1.2 ECO, the 1.3 spare stage, the 1.4 metal-only stage, the
grade and the derivative, and signed all six off, each followed by the
project's own checks and the reading of its views::

    SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS pme-eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS pme-spare: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS pme-metal: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS pme-1200: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS pme-wide: 30 passed; not applicable: antenna, levels, faults, record

The final DEFs of releases 1.1 to 1.3 have run r21's checksums (6dabcb91,
37901d7f, 3e57737c), release 1.4's has r24's (ebefe52c) and release 2.0's
r30's (6c2fae53), and every committed views folder rebuilt exactly
(``rebuilt`` in each configuration). The changed shared scripts (global
placement with its hook, the spare stage with its grid rule) redid those
stages of the older builds with the same results. ``--record`` left every
earlier row of ``runs/signoff.csv`` as it was and added the derivative's.
The derivative's final DEF has md5 a2742292, the same as the working build
that made the committed views.

The derivative
--------------

============================== ========================================================
check                          result
============================== ========================================================
slack                          setup +18.3 ps at SS (``pal_index[19]`` to
                               ``u_cost.distortion[115]``), hold +7.8 ps at FF (a
                               palette scan link), shift setup +360.3 ps; worst
                               output +87.3 ps (``rst_n`` to ``blk_valid``), worst
                               ``blk_data`` +96.95 ps
clocks                         insertion 226.8 ps mean at SS, skew 26.1 ps, port
                               registers' skew 10.9 ps on ``clk`` (limit 47.2 ps)
frozen                         ports, pins, pin_order, outline and layers M8, M9 and
                               V8: 0 changes against release 1.4's final layout
goals                          16 cycles a block, 3 and 13 cycles, die 43,069 um2,
                               63,779 placed cells (at most 70,000)
ir                             0.63% on VDD (4.43 mV), 0.69% on VSS (4.81 mV)
power                          30.62 mW (release 1.4: 33.96 mW)
coverage, mutants              lines 701 of 701, branches 249 of 249; 28 of 30 and
                               control 20 of 20 caught
drc, lvs, equiv, rtl, gatesim  pass
============================== ========================================================

The project's checks on the derivative all passed: the spare report (736
spares in 46 groups of 16, every logic cell within 30 um), the floorplan
check (start 52.3%, channels 36.14 and 36.09 um, 4 + 2 macros N/FN flush
north, halo clear, 866 pins on their sides), neither withdrawn macro in 8
netlists, DEFs and GDS, SLVT 21.2% in synthesis and 17.1% in the final DEF,
the scan shift through 16 chains (6,784 bits), the four-state reset check,
the lockstep against release 1.4 on four seeds, the pin orders equal to
``doc/pins`` on every edge, and the reading of ``views/release-3.0`` (every
one of 804 ports within the bounds, model minus flat from -6.57 to +0.06 ps
for slow setup and -9.46 to +1.15 ps for fast hold).

Area and power against release 1.4
----------------------------------

================================ ================ ================
figure                           release 1.4      release 3.0
================================ ================ ================
line-store macros                16 x 256x64      4 x 256x256
macro area                       14,348 um2       14,284.2 um2
synthesized cells                55,762           56,740
placed cells (spares)            64,345 (512)     63,779 (736)
cell area, final                 8,764.5 um2      8,963.9 um2
routed wire                      739,653 um       853,449 um
workload power, sign-off, TT     33.96 mW         30.62 mW
================================ ================ ================

The derivative has 2.3% more cell area, most of it the row assembly and the
240-bit write register (356 more flops), and 15% more wire, because the
coding datapath's nets and the block's pixels cross the lower pair. The
workload power falls by 3.3 mW, since twelve fewer macros are clocked.

Not run here: ``.ci/run`` (see the README), which ran on a later clean clone.
