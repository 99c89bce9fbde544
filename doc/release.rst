===============
pme release 1.0
===============

Release 1.0 is the ``pme`` block at commit a4c72e1, the pattern-mode path of
one display-stream encoder lane, signed off on ASAP7 at 1.06 GHz. A clean
checkout was rebuilt by ``make signoff``, and on that build the whole
sign-off gave SIGNOFF PASS with the project's own checks passing (run r06).
The run's figures are recorded in ``runs/signoff.csv`` (commit ff32790), and
the release run with ``--release`` then gave SIGNOFF PASS on the same build
(run r07).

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

From a clean checkout, with ``build`` empty or a link to an empty folder::

    make signoff SIGNOFF_FLAGS=--record
    signoff run signoff/pme.toml --release --out build/signoff/release

``make signoff`` runs every stage from synthesis to GDS and the views, the
whole sign-off, the project's own checks on the final layout and the reading
of the committed views. The flow runs on 4 threads and gives the same layout
on every build, which the sign-off's ``rebuilt`` check confirms against the
committed views. On this machine the flow took 12 minutes and the sign-off
about 80 minutes on 4 cores, as did the release run.

Figures
=======

The README's table gives every target against the measured result of r06.
The main ones are a setup slack of +14.0 ps at SS on the 943 ps clock, a hold
slack of +8.6 ps at FF, an IR drop of 1.08% (VDD) and 0.75% (VSS), 81,806
placed cells in a die of 478.44 x 97.20 um, 16.000 cycles a block, and 0 DRC
markers with LVS passing.

Open and not checked
====================

The README lists what is open. The kit's SRAMs have typical-only timing views
and no layout, so DRC and LVS see them as their LEF pins, and every figure of
timing, power and IR drop that passes through them is an estimate. The
release run found nothing open.
