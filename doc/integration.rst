=========================
pme integration notes
=========================

This note is for the engineer who places ``pme`` in the display engine. The
block is one flat hard macro. Its behaviour at the ports and registers is in
the interface description (*pme interface*), and its sizes and budgets are
derived in the specification (*limavady-pme specification*, Derived sizes and
margins).

Views
=====

The views that the parent builds on are committed in a folder for each
release, ``views/release-1.1/`` and ``views/release-1.2/``, and each file
starts with a line that names ``make views`` as its generator. ``make views``
writes them from the routed database into the build folder's ``views/``
(``build/pme`` for release 1.1, ``build/pme_eco`` for release 1.2), and
``make handoff`` and ``make eco-handoff`` copy them into the release's folder.
Each release's sign-off holds its own folder to the layout that it judges in
its ``rebuilt`` check. The GDS, the netlist and the SPEF are rebuilt from the
repository and are not committed. The ECO of release 1.2 keeps every pin, so
both releases share the pin orders in ``doc/pins/``. In the table below the
first six files are in each release's folder and the last three in the build
folder.

=============================== ===============================================
view                            use
=============================== ===============================================
``pme.lef``                     abstract for the parent floorplan and router
``pme_slow.lib``                timing model at SS, 0.63 V, 100 C, for setup
``pme_fast.lib``                timing model at the fast corner, for hold
``pme_func.sdc``                functional constraints as the block was timed
``pme_shift.sdc``               scan shift constraints, with the tester timing
``pme_scan_chains.tsv``         scan chain order for the test program
``doc/pins/pme_*_pins.txt``     pin order of each die edge (``make pins``)
``6_final.gds``                 layout, merged with the standard cells
``views/pme.v``                 final netlist, with the scan chains stitched
``views/pme_*.spef``            parasitics of each corner (ASAP7 has one RC
                                set, so both files hold the same values)
=============================== ===============================================

The Liberty views are written one corner per session, from constraints
without a driving cell, because a session with several corners loaded gives
every view the slow clock-to-output. The two SDC files are plain SDC, with
the port budgets written out as delays on a reference register. Figures that
pass through the SRAMs rest on their typical-only models and are estimates,
and the kit's SRAM cells in the GDS are empty. ``make read-views`` reads the
committed views afresh with the open tools (``views/README.rst`` says what it
reads and what it does not). Read through the models of releases 1.1 and 1.2,
the block's inputs show up to about 30 ps more slack than the sign-off's flat
timing, so the parent should keep that much in hand at them.

From release 1.3 on, each model comes with a table of the flat port timing,
``pme_ports_slow.tsv`` or ``pme_ports_fast.tsv``, and the parent reads it the
way the sign-off reads the block:

* with its clocks propagated, and 5% derates on cells and nets
  (``set_timing_derate -early -cell_delay -net_delay 0.95`` and ``-late``
  1.05), which the model's delay arcs expect and its check arcs already hold;
* with each interface's budget counted from the mean clock arrival that the
  table gives for its clock at that corner, not from the model's clock tree
  paths (on release 1.2's layout ``clk`` at 240.38 ps at SS and 159.16 ps at
  FF, ``hclk`` at 83.58 and 54.44 ps).

Read so, the models that ``flow/timing_model.tcl`` wrote from release 1.2's
layout put every interface within 5 ps below and 1.4 ps above the flat
sign-off timing at SS setup and FF hold (run r20), so the caution above does
not apply to models of this writer. The other check of each
model reads short, never beyond: output hold through the slow model by up to
21 ps, and output setup through the fast one by up to 3 ps.

Clocks and resets
=================

``clk`` (943 ps) enters in the middle of the south edge, beside the tree's
root, and ``hclk`` (2.5 ns) on the west edge. The two are asynchronous, and
every path between them is synchronized inside the block. The parent must not
time them as related.

``rst_n`` may be asserted at any time. It drops ``pix_ready``, ``blk_valid``,
``mode_valid`` and ``fifo_valid`` in the same cycle and is released inside the
block on ``clk``. ``hresetn`` must be released synchronously to ``hclk``, as
AMBA requires, and must meet the AHB-Lite input budget.

Registers at bring-up
=====================

Software writes SLICE_W, SLICE_H, LAMBDA, THRESH, QSTEP and CTRL, then writes
1 to APPLY and waits for BUSY to read 0. CTRL = 0x1 sets ``ENABLE`` alone and
runs the lane with pattern mode. CTRL = 0x3 also sets ``PATTERN_OFF`` (bit 1,
from release 1.2), which keeps pattern mode from winning, so that the lane
runs on the transform and prediction paths alone. This is meant for a product
or a test that has to leave pattern mode out. Release 1.1 has no such field
and reads bit 1 of CTRL as 0.

A new value holds for every slice that starts after BUSY reads 0. A slice that
starts between the APPLY and BUSY reading 0 may take the old value or the new
one (*pme interface*, Configuration transfer), so software that needs the bit
from a given slice on waits for BUSY to read 0 before it lets that slice's
``pix_sos`` pixel go.

After ``hresetn`` alone every register holds its reset value, CTRL 0 among
them, while the core keeps the set it was given, ``PATTERN_OFF`` included.
An APPLY sends the register file as it stands, so after a fabric reset
software rewrites every register (SLICE_W, SLICE_H, LAMBDA, THRESH, QSTEP and
CTRL) and then writes 1 to APPLY, as at bring-up.

Port timing
===========

The budgets below count from the mean clock arrival at the block's port
registers, which the block's tree holds within 5% of the period. The parent
gives each interface the rest of the cycle.

============== ======== =================== ===================
interface      clock    into the block      out of the block
============== ======== =================== ===================
``pix_*``      clk      425 ps              425 ps
``blk_*``      clk                          470 ps
``nbr_*``      clk      520 ps
``mode_*``     clk                          380 ps
``fifo_*``     clk      380 ps              380 ps
``ahb_*``      hclk     1.25 ns             1.25 ns
``hresetn``    hclk     1.25 ns
============== ======== =================== ===================

``fifo_ready`` reaches the FIFO's output buffer and level through a few gates
before its first flop, so the rate buffer must drive it from a flop.

Which path codes a block
========================

Every block on the block bus gets one ``mode_valid`` pulse, 13 cycles after
its ``blk_valid`` and before the next block's ``blk_valid``, unless a core
reset cuts it short. With ``mode_pattern`` 1 the block is coded in pattern
mode and reaches the rate buffer through the FIFO. With ``mode_pattern`` 0 the
transform and prediction paths must code the block themselves, with their own
best mode.

They must code every block for which ``mode_pattern`` is 0, whether or not
their cost arrived in the window (``nbr_valid`` sampled at edges 1 to 6, see
*pme interface*, Neighbor cost and mode). A block that gets ``mode_pattern`` 0
with NBR_MISSING is one whose slice has ``PATTERN_OFF`` set and whose cost did
not arrive in its window. Pattern mode has not coded it and it has no FIFO
entry, so it is still theirs to code. With ``PATTERN_OFF`` set, every block of
the slice gets ``mode_pattern`` 0 and is theirs, and the FIFO gets no entry
from that slice. With ``PATTERN_OFF`` clear, a block whose cost is missing or
comes after the window is won by pattern mode, with NBR_MISSING.

Neighbors and pins
==================

Each neighbor has the pin order of its edge, with every pin's layer and
center, generated from the routed layout by ``make pins``.

=================================== ======= ============================== =================================
neighbor                            edge    interface                      pin order
=================================== ======= ============================== =================================
composition pipe                    north   ``pix_*``                      ``doc/pins/pme_north_pins.txt``
transform and prediction paths      south   ``blk_*``, ``nbr_*``,          ``doc/pins/pme_south_pins.txt``
                                            ``mode_*``, with ``clk`` and
                                            ``rst_n``
rate buffer                         east    ``fifo_*``                     ``doc/pins/pme_east_pins.txt``
fabric                              west    ``ahb_*``, ``hclk``,           ``doc/pins/pme_west_pins.txt``
                                            ``hresetn`` and the test
                                            ports
=================================== ======= ============================== =================================

The block bus leaves the south edge under the line-store macros that hold
each pixel, pixel 0 at the west end and pixel 15 at the east end, 30 bits per
pixel in bit order. The transform and prediction paths should place their
input registers in the same order to keep the 480 wires short and parallel.
``nbr_*`` and ``mode_*`` sit on the south edge east of the bus, and ``clk``
and ``rst_n`` in its middle, beside the root of the tree. The pixel pins sit
on the north edge above the fifth line-store pair.

Power
=====

The block's supply pins are the M9 straps of its grid. M8 and M9 carry power
only, and signals stay on M1 to M7, so the parent can route over the block on
M8 and M9 only with power. The static drop limit of 2% per rail is the
block's share. The parent's own drop down to the M9 straps adds to it and
needs a budget of its own.

Test
====

``scan_en`` and ``test_mode`` are held at 0 in functional use. In shift mode
``test_mode`` is 1, ``rst_n`` is released, and the tester drives ``clk`` and
``hclk`` together at 10 ns. Chain 0 (``scan_in[0]`` to ``scan_out[0]``) holds
the ``hclk`` flops, and chains 1 to 15 hold the ``clk`` flops. The scan flops
have only an inverting output, so a chain inverts once per flop.
``views/pme_scan_chains.tsv`` lists every chain's flops in order with their
clock and inversion.

The block is timed in shift mode for the tester timing below, which counts
like every port budget from the mean clock arrival at the block's registers.
At the block's clock pins it comes later by the insertion delay of the
block's tree, which the Liberty views give (about 0.24 ns at the slow corner).
The chip's test timing must deliver these times at the block after its pads
and wires.

=============================== ================================================
port                            timing in shift mode, from the mean clock arrival
=============================== ================================================
``scan_in``, ``scan_en``        change from 0.5 ns and are stable by 1.5 ns
``scan_out``                    strobed at 8.0 ns, stable from 7.5 to 8.5 ns
=============================== ================================================
