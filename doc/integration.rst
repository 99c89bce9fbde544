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

``make views`` writes the hand-off views into ``build/pme/views/`` from the
routed database, and ``make gds`` writes the layout as ``build/pme/6_final.gds``.
None of them is committed, because every one is rebuilt from the repository.

============================ ==================================================
view                         use
============================ ==================================================
``6_final.gds``              layout, merged with the standard cells and SRAMs
``pme.lef``                  abstract for the parent floorplan and router
``pme_slow.lib``             timing at SS, 0.63 V, 100 C
``pme_fast.lib``             timing at the fast corner, for hold
``pme.v``                    final netlist, with the scan chains stitched
``pme_slow.spef``            parasitics (ASAP7 has one RC set, so the fast
                             corner's file is the same)
``pme.sdc``                  the functional constraints as the layout used them
``pme_south_pins.txt``       order and place of the block bus, cost and mode pins
``pme_east_pins.txt``        order and place of the FIFO pins
============================ ==================================================

The Liberty views are written one corner per session, from constraints
without a driving cell, because a session with several corners loaded gives
every view the slow clock-to-output. Figures that pass through the SRAMs rest
on their typical-only models and are estimates.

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

Neighbors and pins
==================

The block bus leaves the south edge under the line-store macros that hold
each pixel, pixel 0 at the west end and pixel 15 at the east end, 30 bits per
pixel in bit order. The transform and prediction paths should place their
input registers in the same order to keep the 480 wires short and parallel.
``nbr_*`` and ``mode_*`` sit on the south edge east of the bus, and the FIFO
pins on the east edge. ``doc/pins/pme_south_pins.txt`` and
``doc/pins/pme_east_pins.txt`` give each pin's layer and position, as
``make pins`` copies them from the views of the routed layout.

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
both are 1 and every clock runs at 10 ns. Chain 0 (``scan_in[0]`` to
``scan_out[0]``) holds the ``hclk`` flops, and chains 1 to 15 hold the ``clk``
flops. The scan flops have only an inverting output, so a chain inverts once
per flop. The chain lengths and inversions are in the placement reports
(``3_2_scan_chains.txt``).
