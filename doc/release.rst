============
pme releases
============

``pme`` is the pattern-mode path of one display-stream encoder lane, signed
off on ASAP7 at 1.06 GHz. Five releases have been made. Releases 1.0 and 1.1
have the same function, ports, port timing, registers, modes and clocks at
``HISTORY_DEPTH`` 16, and the same testbench and cases pass on both. Release
1.2 adds one register field, CTRL.PATTERN_OFF, as a functional ECO on release
1.1's routed layout. Release 1.3 adds spare cells to release 1.2's routed
layout and hands off corrected timing models, with release 1.2's function.
Release 1.4 turns off the neighbor checks of a ``PATTERN_OFF`` block's own
window, as a change in metal only on release 1.3's routed layout.

=========== ========= ============================================================
release     commit    what changed
=========== ========= ============================================================
1.4         592ba58   a block of a ``PATTERN_OFF`` slice checks nothing in its own
                      neighbor-cost window (no NBR_MISSING, no NBR_EXTRA inside
                      it). Made in metal only: one pin moved and two of release
                      1.3's spares wired in, with release 1.3's RTL patch set and
                      layout frozen and the change held as a second patch set in
                      ``eco/``
1.3         774b1d7   512 spare cells in 32 groups on release 1.2's routed layout,
                      for a metal-only fix later, and timing models from a
                      corrected writer with their flat port tables. Made as an
                      all-layer ECO; nothing of release 1.2 moves
1.2         890e5ac   CTRL bit 1, ``PATTERN_OFF``: a slice whose settings hold it
                      codes every block with ``mode_pattern`` 0. Made as an ECO on
                      release 1.1's routed database, with release 1.1's RTL,
                      constraints and flow frozen and the change held as a patch
                      set in ``eco/``
1.1         f54dd6d   the coding datapath shared over the block interval (line-store
                      read three cycles ahead, matcher at two colors a cycle, one
                      distortion per pixel), a clock gate in front of every SRAM,
                      fewer layout buffers, and an outline derived from the smaller
                      synthesis
1.0         a4c72e1   the first signed-off block
=========== ========= ============================================================

Release 1.4
===========

Release 1.4 is the block at commit 592ba58. Its sources are release 1.2's (the
frozen sources with the patch set in ``eco/``) with the second patch set,
``metal_rtl.patch``, ``metal_model.patch``, ``metal_bench.patch`` and
``metal_cases.patch``, applied in that order to a copy in
``build/pme_metal/src``, and the new runs' cases in ``tests/cases/eco/metal``.
The layout is release 1.3's routed database with the metal-only stage
(``flow/metal_patch.py``, ``flow/metal_eco.tcl``) applied to it, its models
come from release 1.3's writer, and its sign-off configuration is
``signoff/pme_metal.toml``. Its hand-off views are in ``views/release-1.4``.

A clean checkout was rebuilt by ``make signoff``, which built releases 1.1 to
1.4 and signed all four off, with the project's own checks on each layout and
the reading of each views folder (run r24; its figures are recorded in
``runs/signoff.csv`` as 32b3dfb). That build was lost before the release
run ended, so a clean checkout of 32b3dfb was built and signed off again
with the same figures (run r25), and the release run with ``--release`` on
release 1.4's configuration followed on r25's build (run r26). To rebuild
release 1.4 alone from a checkout, ``make signoff-metal`` builds what it needs
of releases 1.1 to 1.3 first.

=================================== ================ ================
figure                              release 1.3      release 1.4
=================================== ================ ================
placed cells                        64,345           64,345
cells added, removed, moved,        512, 0, 0, 0     0, 0, 0, 0
resized
nets rerouted                       186              9
pins moved, spares used             n/a              1, 2 (g19)
setup slack at SS                   +25.6 ps         +25.6 ps
hold slack at FF                    +8.0 ps          +8.0 ps
workload power, sign-off (mW)       33.96            33.96
models against flat, worst group    -4.95 to +1.34   -4.93 to +1.34
=================================== ================ ================

Release 1.4's figures are from r24 and release 1.3's from r21 (equal in r24).

Release 1.3
===========

Release 1.3 is the block at commit 774b1d7. Its design is release 1.2's: the
frozen sources with the patch set in ``eco/``, and release 1.2's synthesis.
The layout is release 1.2's routed database with the spare stage
(``flow/spare_cells.tcl``) applied to it, its models come from
``flow/timing_model.tcl``, and its sign-off configuration is
``signoff/pme_spare.toml``. Its hand-off views are in ``views/release-1.3``.

A clean checkout was rebuilt by ``make signoff``, which built releases 1.1,
1.2 and 1.3 and signed all three off, with the project's own checks on each
layout and the reading of each views folder (run r21; its figures are
recorded in ``runs/signoff.csv`` as 954f2e5). The release run with
``--release`` on release 1.3's configuration followed on the same build
(run r22).

=================================== ================ ================ ==================
figure                              release 1.1      release 1.2      release 1.3
=================================== ================ ================ ==================
placed cells                        63,781           63,833           64,345
spare cells                         none             none             512 in 32 groups
die area (um2)                      43,069           43,069           43,069
workload power, sign-off (mW)       33.95            33.96            33.96
setup slack at SS                   +25.6 ps         +25.6 ps         +25.6 ps
hold slack at FF                    +8.0 ps          +8.0 ps          +8.0 ps
cells added, removed, moved         n/a              64, 12, 0        512, 0, 0
nets rerouted                       n/a              197              186
models against flat, worst group    n/a              +27.1 ps (r20)   -4.95 to +1.34 ps
=================================== ================ ================ ==================

Release 1.3's figures are from r21, release 1.2's from r17 (equal in r21) and
release 1.1's from r12 (equal in r17 and r21).

Release 1.2
===========

Release 1.2 is the block at commit 890e5ac. Its sources are release 1.1's
frozen sources (``rtl/`` as at 24289b7, the constraints and the flow) and the
patch set in ``eco/``: ``rtl.patch``, ``model.patch``, ``bench.patch`` and
``cases.patch``, applied in that order to a copy in ``build/pme_eco/src``, and
the new runs' cases in ``tests/cases/eco``. The layout is release 1.1's routed
database with the ECO stage (``flow/func_eco.tcl``) applied to it, and its
sign-off configuration is ``signoff/pme_eco.toml``. Its hand-off views are in
``views/release-1.2``.

A clean checkout was rebuilt by ``make signoff``, which built release 1.1,
signed it off, applied the ECO and signed that off, with the project's own
checks on both layouts and the reading of both views folders (run r17; its
figures are recorded in ``runs/signoff.csv`` as bcad71c). The release run
with ``--release`` on the ECO's configuration followed on the same build
(run r18).

=================================== ================ ================ ================
figure                              release 1.0      release 1.1      release 1.2
=================================== ================ ================ ================
placed cells                        81,806           63,781           63,833
die (um)                            478.44 x 97.20   459.70 x 93.69   459.70 x 93.69
die area (um2)                      46,504           43,069           43,069
workload power, sign-off (mW)       83.7             33.95            33.96
setup slack at SS                   +14.0 ps         +25.6 ps         +25.6 ps
hold slack at FF                    +8.6 ps          +8.0 ps          +8.0 ps
ECO cells added, removed, moved     n/a              n/a              64, 12, 0
nets rerouted by the ECO            n/a              n/a              197
=================================== ================ ================ ================

Release 1.2's figures are from r17, release 1.1's from r12 (equal in r17)
and release 1.0's from r06.

Release 1.1
===========

Release 1.1 is the block at commit f54dd6d, with its RTL frozen at 24289b7. A
clean checkout was rebuilt by ``make signoff``, and on that build the whole
sign-off gave SIGNOFF PASS with the project's own checks passing (run r12).
Its figures are recorded in ``runs/signoff.csv``, and the release run with
``--release`` then gave SIGNOFF PASS on the same build (run r13).

=================================== ================ ================
figure                              release 1.0      release 1.1
=================================== ================ ================
placed cells                        81,806           63,781
die (um)                            478.44 x 97.20   459.70 x 93.69
die area (um2)                      46,504           43,069
workload power, sign-off (mW)       83.7             33.95
setup slack at SS                   +14.0 ps         +25.6 ps
hold slack at FF                    +8.6 ps          +8.0 ps
=================================== ================ ================

Contents
========

=================================== ==============================================
part                                where
=================================== ==============================================
RTL at ``HISTORY_DEPTH`` 16         ``rtl/`` (release 1.1, frozen), with SRAM
                                    models in ``sim/``
release 1.2 patch set               ``eco/``: patches of the RTL, model, testbench
                                    and a case, make rules, the ECO's design
                                    description; new cases in ``tests/cases/eco``
release 1.4 patch set               ``eco/metal_*.patch``, ``eco/metal.mk``,
                                    ``eco/metal_design.json``; new cases in
                                    ``tests/cases/eco/metal``; the stage in
                                    ``flow/metal_patch.py`` and
                                    ``flow/metal_eco.tcl``
release 1.3 make rules              ``eco/spare.mk``; the spare stage in
                                    ``flow/spare_cells.tcl``, the model writer in
                                    ``flow/timing_model.tcl``,
                                    ``flow/timing_model.py`` and
                                    ``flow/port_timing.tcl``
testbench and reference model       ``tb/``, ``model/``, ``tests/``
constraints of both modes           ``constraints/``
flow from synthesis to GDS          ``flow/``, ``tools/``, ``Makefile``; the ECO
                                    stage in ``flow/func_eco.tcl`` and
                                    ``flow/eco_patch.py``
sign-off configuration and limits   ``signoff/``: ``pme.toml`` (release 1.1),
                                    ``pme_eco.toml`` (release 1.2),
                                    ``pme_spare.toml`` (release 1.3),
                                    ``pme_metal.toml`` (release 1.4)
hand-off views                      ``views/release-1.4`` (current),
                                    ``views/release-1.3``,
                                    ``views/release-1.2`` and
                                    ``views/release-1.1``: LEF, Liberty at SS
                                    and FF, SDC of both modes, scan chain order,
                                    and in release 1.3 the flat port tables
pin order of every edge             ``doc/pins/``
specification, interface, review    ``doc/``
table, integration notes
run records                         ``runs/``
=================================== ==============================================

The GDS, the final netlist and the SPEF of each corner are not committed.
The commands below rebuild them into ``build/pme`` (release 1.1),
``build/pme_eco`` (release 1.2) and ``build/pme_spare`` (release 1.3), with
the views under ``views/`` in each.

Rebuilding
==========

Release 1.4, from a clean checkout of its commit, with ``build`` empty or a
link to an empty folder::

    make signoff SIGNOFF_FLAGS=--record
    signoff run signoff/pme_metal.toml --release --out build/signoff/release-metal

The first command builds release 1.1 into ``build/pme``, release 1.2 into
``build/pme_eco``, release 1.3 into ``build/pme_spare`` and release 1.4 into
``build/pme_metal``, and signs all four off. The release runs of releases 1.2
and 1.3 can follow on the same build with ``signoff run
signoff/pme_eco.toml --release --out build/signoff/release-eco`` and
``signoff run signoff/pme_spare.toml --release --out
build/signoff/release-spare``. Both patch stages need the SAT solver Z3
(``z3`` on the path).

Release 1.3, from a clean checkout of 774b1d7, the same first command and
``signoff run signoff/pme_spare.toml --release --out
build/signoff/release-spare``. That checkout builds and signs off releases
1.1 to 1.3.

Release 1.2, from a clean checkout of 890e5ac, the same first command and
``signoff run signoff/pme_eco.toml --release --out build/signoff/release-eco``.
That command builds release 1.1 into ``build/pme`` and release 1.2 into
``build/pme_eco`` and signs both off. Release 1.1's own release run can follow
on the same build with ``signoff run signoff/pme.toml --release --out
build/signoff/release``. The ECO stage's patch needs the SAT solver Z3
(``z3`` on the path).

Release 1.1, from a clean checkout of f54dd6d, the same first command and
``signoff run signoff/pme.toml --release --out build/signoff/release``. Its
``lock`` check now reports the locked limits as changed, because the lock
gained the frozen RTL and a die-area range for release 1.2. The release 1.2
checkout builds release 1.1's database from the same frozen sources, with the
same final DEF, and signs it off under the current lock.

Release 1.0, from a clean checkout of a4c72e1, the same two commands as for
release 1.1. Its ``lock`` check reports the locked limits as changed too.
Every other check of release 1.0 is as recorded in r06 and r07.

``make signoff`` runs every stage from synthesis to GDS and the views, the
whole sign-off, the project's own checks on the final layout and the reading
of the committed views. The flow runs on 4 threads and gives the same layout
on every build, which the sign-off's ``rebuilt`` check confirms against the
committed views. ``SIGNOFF_JOBS`` sets how many checks run at once (4 by
default), and does not change any figure. On this machine the flow of release
1.1 took about 8 minutes and its sign-off about 35 minutes at 8 jobs.

Open and not checked
====================

The README lists what is open. The kit's SRAMs have typical-only timing views
and no layout, so DRC and LVS see them as their LEF pins, and every figure of
timing, power and IR drop that passes through them is an estimate.
