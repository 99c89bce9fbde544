============
pme releases
============

``pme`` is the pattern-mode path of one display-stream encoder lane, signed
off on ASAP7 at 1.06 GHz. Two releases have been made. Both have the same
function, ports, port timing, registers, modes and clocks at
``HISTORY_DEPTH`` 16, and the same testbench and cases pass on both.

=========== ========= ============================================================
release     commit    what changed
=========== ========= ============================================================
1.1         f54dd6d   the coding datapath shared over the block interval (line-store
                      read three cycles ahead, matcher at two colors a cycle, one
                      distortion per pixel), a clock gate in front of every SRAM,
                      fewer layout buffers, and an outline derived from the smaller
                      synthesis
1.0         a4c72e1   the first signed-off block
=========== ========= ============================================================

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
RTL at ``HISTORY_DEPTH`` 16         ``rtl/``, with SRAM models in ``sim/``
testbench and reference model       ``tb/``, ``model/``, ``tests/``
constraints of both modes           ``constraints/``
flow from synthesis to GDS          ``flow/``, ``tools/``, ``Makefile``
sign-off configuration and limits   ``signoff/``
hand-off views                      ``views/``: LEF, Liberty at SS and FF, SDC of
                                    both modes, scan chain order
pin order of every edge             ``doc/pins/``
specification, interface, review    ``doc/``
table, integration notes
run records                         ``runs/``
=================================== ==============================================

The GDS, the final netlist and the SPEF of each corner are not committed.
The commands below rebuild them into ``build/pme/6_final.gds`` and
``build/pme/views/``.

Rebuilding
==========

Release 1.1, from a clean checkout of its commit, with ``build`` empty or a
link to an empty folder::

    make signoff SIGNOFF_FLAGS=--record
    signoff run signoff/pme.toml --release --out build/signoff/release

Release 1.0, from a clean checkout of a4c72e1, the same two commands. Its
``lock`` check now reports the locked limits as changed, because the die-area
goal lost its minimum when the RTL was opened for release 1.1. Every other
check of release 1.0 is as recorded in r06 and r07.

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
