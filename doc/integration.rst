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

The parent takes the views of one of the three releases on offer:
``views/release-1.5/`` for the 1.06 GHz grade, ``views/release-2.1/`` for the
1.2 GHz grade and ``views/release-3.1/`` for the wide-word derivative. Each
is a drop-in for the others, with the same outline, pins, pin orders and
supply straps (*Swapping the grades*). Against releases 1.4, 2.0 and 3.0,
the function at the ports changes only in the status registers around
resets (*Clocks and resets*). The folders of those releases and of releases
1.1 to 1.3 stay as they were made. Each file starts with a line that names ``make
views`` as its generator. ``make views`` writes them from the routed
database into the build folder's ``views/`` (``build/pme_cdc``,
``build/pme_1200`` and ``build/pme_wide``), and ``make cdc-handoff``,
``make grade-handoff`` and ``make wide-handoff`` copy them into the
release's folder. Each release's sign-off holds its own folder to the layout
that it judges in its ``rebuilt`` check. The GDS, the netlist and the SPEF
are rebuilt from the repository and are not committed. The ECOs of
releases 1.2 to 1.4 keep every pin, and releases 1.5, 2.0, 2.1, 3.0 and 3.1
place every pin where release 1.4 has it, so all nine releases share the
pin orders in ``doc/pins/``. In the table below the first six files are in
each release's folder, the two port tables in those of release 1.3 and
later, and the last three in the build folder.

=============================== ===============================================
view                            use
=============================== ===============================================
``pme.lef``                     abstract for the parent floorplan and router
``pme_slow.lib``                timing model at SS, 0.63 V, 100 C, for setup
``pme_fast.lib``                timing model at the fast corner, for hold
``pme_func.sdc``                functional constraints as the block was timed
``pme_shift.sdc``               scan shift constraints, with the tester timing
``pme_scan_chains.tsv``         scan chain order for the test program
``pme_ports_slow.tsv``,         flat port timing of each corner, with each
``pme_ports_fast.tsv``          clock's mean and reference arrivals (release
                                1.3 and later)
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
and the kit's SRAM cells in the GDS are empty. ``make cdc-read-views``,
``make grade-read-views`` and ``make wide-read-views`` read the folders of
releases 1.5, 2.1 and 3.1 afresh with the open tools (``views/README.rst``
says what they read and what they do not, and which targets read the older
folders).

Reading the models
------------------

The models of releases 1.5, 2.1 and 3.1 come from release 1.3's corrected
writer (``(model by flow/timing_model.tcl)`` in their first line). Each arc
is the block's own delay or check: the check arcs hold the block's 5%
derates, and the delay arcs are left for the parent's derates to scale. A
parent that times real paths through the models, with its clocks propagated
and with ``set_timing_derate -early -cell_delay -net_delay 0.95`` and
``-late`` 1.05 as the sign-off sets them, gets the block's part of each
path.

To compare the models with the block's own sign-off, read them against the
port budgets as the sign-off does:

* each budget of the port timing table below as the port's outside delay,
  the figure as the maximum and 0 as the minimum;
* ``BUFx2_ASAP7_75t_R`` driving every input and 4 fF on every output;
* each maximum counted from the clock's ``reference_late_ps`` and each
  minimum from its ``reference_early_ps`` in the corner's port table, not
  from the model's clock tree paths.

Read so, every one of the 804 ports of releases 1.5, 2.1 and 3.1 lies within
these ranges of its flat slack in the port tables, setup through the slow
model and hold through the fast one (run r42):

=============== ================== ==================
release         SS setup, model    FF hold, model
                less flat (ps)     less flat (ps)
=============== ================== ==================
1.5             -4.34 to +1.36     -0.14 to +4.12
2.1             -2.88 to +0.60     -0.16 to +3.05
3.1             -2.11 to +2.79     -0.26 to +1.78
=============== ================== ==================

``make cdc-read-views``, ``make grade-read-views`` and ``make
wide-read-views`` fail if a port reads more than 5 ps above or 15 ps below
its flat slack, or negative where the flat slack is not. Hold through the
slow model and setup through the fast one are not compared.

Clocks and resets
=================

``clk`` (943 ps, or 833 ps in the 1.2 GHz grade) enters in the middle of the
south edge, beside the tree's root, and ``hclk`` (2.5 ns) on the west edge.
The two are asynchronous, and every path between them is synchronized inside
the block. The parent must not time them as related.

``rst_n`` may be asserted at any time. It drops ``pix_ready``, ``blk_valid``,
``mode_valid`` and ``fifo_valid`` in the same cycle and is released inside the
block on ``clk``. The block's constraints bound that path from ``rst_n`` to
the four outputs to one ``clk`` period (943 ps, or 833 ps in the 1.2 GHz
grade), and the models carry it as a combinational arc from ``rst_n`` to each
of them, which the parent times from its own reset source. The arc uses most
of the bound (at SS it leaves 109.3 ps to ``fifo_valid`` in release 1.5, run
r41), so a neighbor must take these outputs as reset by ``rst_n`` itself and
must not sample them on the first ``clk`` edge after a flopped ``rst_n``
falls.

At power-up, ``rst_n`` and ``hresetn`` must be asserted together for at least
four ``hclk`` cycles with both clocks running, so that the status crossing
starts from a known state (*limavady-pme specification*, Clocks). In
releases 1.5, 2.1 and 3.1, BLOCKS, WINS, FIFO_LEVEL and ERRORS are always
loaded from a settled snapshot. A core reset leaves the last snapshot before
it in place until the first one after it, a snapshot cut short by
``hresetn`` is taken after the release, and one in flight when both resets
are asserted is dropped (*pme interface*, When requests meet).

Both clocks must be taken as unrelated even where the parent makes them from
one source. With the 1.2 GHz grade, three ``clk`` periods are 1 ps short of
one ``hclk`` period, so clocks from one source would hold nearly the same
phase for thousands of cycles. Every crossing is synchronized, which covers
any phase, and no failure rate is given, because the kit has no
metastability data. ``hresetn`` must be released synchronously to ``hclk``, as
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

The sign-off counts each budget from the reference register that the
constraints name, the one nearest the mean, and it takes that register's late
arrival for a maximum and its early arrival for a minimum, with the derates.
In the three releases on offer these lie up to 19.0 ps after and before the
mean for ``clk`` at SS and 12.4 ps at FF, and up to 8.1 and 4.6 ps for
``hclk``. The block's inputs are therefore met with that much in hand. An
output is met counted from the reference: at SS its data may reach the
neighbor up to 19.0 ps (``clk``) or 8.1 ps (``hclk``) later than its budget
counted from the mean gives, and at FF it may change up to 12.4 ps or 4.6 ps
earlier. The neighbors must allow for this at their inputs. Each release is
a layout of its own with its own clock tree, so its mean and reference
arrivals are its own, and the parent balances its tree to them when it
swaps releases. Each release's port tables give them for every port
(run r41 for the figures below).

=============== ============ ================ ================ ================
``clk`` arrival corner       mean (ps)        reference late   reference early
                                              (ps)             (ps)
=============== ============ ================ ================ ================
release 1.5     SS           239.3            257.3            221.3
release 1.5     FF           158.5            170.1            146.9
release 2.1     SS           243.6            262.6            224.7
release 2.1     FF           164.0            176.4            151.6
release 3.1     SS           244.2            263.3            225.2
release 3.1     FF           161.6            173.1            150.2
=============== ============ ================ ================ ================

============== ======== ============= ============= ============= =============
interface      clock    into, 1.06    out, 1.06     into, 1.2     out, 1.2
                        GHz grade     GHz grade     GHz grade     GHz grade
============== ======== ============= ============= ============= =============
``pix_*``      clk      425 ps        425 ps        380 ps        380 ps
``blk_*``      clk                    470 ps                      420 ps
``nbr_*``      clk      520 ps                      460 ps
``mode_*``     clk                    380 ps                      340 ps
``fifo_*``     clk      380 ps        380 ps        340 ps        340 ps
``ahb_*``      hclk     1.25 ns       1.25 ns       1.25 ns       1.25 ns
``hresetn``    hclk     1.25 ns                     1.25 ns
============== ======== ============= ============= ============= =============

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
*pme interface*, Neighbor cost and mode). With ``PATTERN_OFF`` set, every
block of the slice gets ``mode_pattern`` 0 and is theirs, and the FIFO gets no
entry from that slice. From release 1.4 on such a block raises no
NBR_MISSING when their cost does not arrive (releases 1.2 and 1.3 raise it),
so the neighbor paths can stop sending costs for the slice without an
error, as long as no cost comes between two windows. With ``PATTERN_OFF``
clear, a block whose cost is missing or comes after the window is won by
pattern mode, with NBR_MISSING.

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
block's tree, which the Liberty views give (about 0.24 ns at the slow corner
in each release). The chip's test timing must deliver these times at the block after its pads
and wires.

=============================== ================================================
port                            timing in shift mode, from the mean clock arrival
=============================== ================================================
``scan_in``, ``scan_en``        change from 0.5 ns and are stable by 1.5 ns
``scan_out``                    strobed at 8.0 ns, stable from 7.5 to 8.5 ns
=============================== ================================================

Swapping the grades
===================

Releases 1.5, 2.1 and 3.1 take each other's place in the parent, and the
place of releases 1.4, 2.0 and 3.0, without a change to the parent's
floorplan or routes. Their abstracts are interchangeable: the same outline,
every signal pin of the same shape on the same layer at the same place, the
same pin order on each edge (``doc/pins/``), and the same VDD and VSS straps
on M8 and M9 with the V8 vias between them. The parent's power connections
and its routes to the pins therefore stand as they are. The function at the
ports is release 1.5's cycle for cycle in all three, AHB-Lite reads
included, so the neighbors' logic and the register software do not change
either.

To swap, the parent takes the release's views from its folder:

* ``pme.lef``, whose pins and straps are release 1.4's. Its obstructions
  below M8 are the release's own, because its macros and cells stand
  elsewhere. Over the block the parent routes power only on M8 and M9, so
  its routes do not meet them, but its own checks must read the new
  abstract.
* ``pme_slow.lib`` and ``pme_fast.lib``, the release's timing models at both
  corners, read as *Reading the models* says, with the reference arrivals of
  ``pme_ports_slow.tsv`` and ``pme_ports_fast.tsv``, which have a row for
  every port.
* ``pme_func.sdc`` and ``pme_shift.sdc``, the constraints that the release
  was timed with.
* ``pme_scan_chains.tsv``, because every layout has chains of its own and the
  test program must follow them.

The GDS, the netlist and the parasitics come from the release's own build
(``build/pme_cdc``, ``build/pme_1200`` or ``build/pme_wide``). Each release
is a new layout on every layer below M8, so a chip that changes from one to
another, or from release 1.4, 2.0 or 3.0, needs new base masks as well as new
metal masks, and a metal-only fix made for one release does not carry over
to another. Each has spare cells of its own, on release 1.3's plan in
releases 1.5 and 2.1 (*limavady-pme specification*, Release 2.0: the 1.2 GHz
grade) and on the derivative's grid in release 3.1.

Each release is built and handed off by its own targets (``cdc-`` for
release 1.5, ``grade-`` for release 2.1 and ``wide-`` for release 3.1):

=========================== ===================================================
target                      what it does
=========================== ===================================================
``make cdc-layout``         the release's flow from synthesis to the final
                            database, the GDS and the views in its build folder
``make cdc-handoff``        copies the views into ``views/release-1.5``
                            (``views/release-2.1``, ``views/release-3.1``)
``make cdc-read-views``     reads the committed views afresh and holds the
                            models to their port tables
``make signoff-cdc``        the release's sign-off, then the project's checks
                            on its layout and RTL
=========================== ===================================================

The three releases' closing and release run is r41 (*pme releases*, Releases
1.5, 2.1 and 3.1).

With the 1.2 GHz grade the parent runs ``clk`` at 833 ps at the same corner
(SS, 0.63 V, 100 C), and the block's constraints keep the same setup and
hold uncertainty. ``hclk``, the AHB-Lite budgets, the scan shift clock and
the tester timing of the scan ports do not change. What else changes for the
parent is on the ``clk`` interfaces. The neighbors run on the same faster
clock and get the budgets of the port timing table above, 40 to 60 ps less
than with release 1.5, and the bound from ``rst_n`` to the four handshake
outputs is 833 ps. The insertion delay that the chip's test timing adds at
the block's clock pins is the grade's own, which its Liberty views give.

The grade draws more current through the same straps, because its SRAMs and
logic switch more often (*limavady-pme specification*, Release 2.0: the 1.2
GHz grade, Area and power): 38.20 mW in the sign-off's workload against
release 1.5's 33.93 mW (run r41). The parent's own drop down to the M9 straps must
be budgeted for the grade's current, and the two drops add.

Swapping in the wide-word derivative
====================================

Release 3.1 holds its line store in four ``fakeram7_256x256`` instead of
sixteen ``fakeram_256x64`` and is otherwise release 1.5. It runs at release
1.5's ``clk`` of 943 ps with release 1.5's port budgets and the same bound
from ``rst_n`` to the four handshake outputs. Its constraints are release
1.1's with the SRAM derate on the new line macro. Its GDS holds
``fakeram7_256x256`` and ``fakeram7_64x256`` cells, which are empty in the
kit as for every release, and no ``fakeram_256x64``, so the chip's memory
release must supply the two ``fakeram7`` macros (*limavady-pme
specification*, Release 3.0: a derivative with a wide-word line store).

The derivative's clock tree is its own. At SS its mean insertion on ``clk``
is 244.2 ps, against release 1.5's 239.3 ps, with a skew of 35.5 ps and
11.9 ps between the port registers, against a limit of 47.2 ps (run r41).
The parent balances its tree to the derivative's mean arrival (*Port
timing*), and the chip's test timing adds the derivative's own insertion
delay, as its Liberty views give it. The arc from ``rst_n`` to the four
handshake outputs uses most of its 943 ps bound here too, so the neighbors
take those outputs as reset by ``rst_n`` itself, as with release 1.5.

With every macro active the derivative's macros draw the same 22.8 mW as
release 1.5's, by the specification's estimate of 4.8 mW for each line macro,
which the IR check uses as an upper bound (*limavady-pme specification*,
Release 3.0: a derivative with a wide-word line store, Targets and their
derivation). Each line macro draws four times the current of a 256 x 64 one,
over about four times its area. The static drop inside the block is 0.77% on
VDD (5.42 mV) and 0.72% on VSS (5.03 mV) against the 2% limit (run r41),
where release 1.5 has 0.38% and 0.36%. The parent budgets its own drop down
to the M9 straps from the rest of its share, and the two drops add, as for
every release.
