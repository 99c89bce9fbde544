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

The views that the parent builds on are committed in a folder for each release,
``views/release-1.1/`` to ``views/release-1.4/`` for the 1.06 GHz grade,
``views/release-2.0/`` for the 1.2 GHz grade and ``views/release-3.0/`` for
the wide-word derivative, and each file starts with a line that names ``make
views`` as its generator. ``make views`` writes them from the routed database
into the build folder's ``views/`` (``build/pme`` for release 1.1,
``build/pme_eco`` for release 1.2, ``build/pme_spare`` for release 1.3,
``build/pme_metal`` for release 1.4, ``build/pme_wide`` for release 3.0), and
``make handoff``, ``make eco-handoff``, ``make spare-handoff`` and ``make
metal-handoff`` copy them into the release's folder. Each release's sign-off
holds its own folder to the layout that it judges in its ``rebuilt`` check.
The GDS, the netlist and the SPEF are rebuilt from the repository and are not
committed. The ECOs of releases 1.2 to 1.4 keep every pin, and releases 2.0
and 3.0 place every pin where release 1.4 has it, so all six releases share
the pin orders in ``doc/pins/``. In the table below the first six files are
in each release's folder, the two port tables in those of release 1.3 and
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
and the kit's SRAM cells in the GDS are empty. ``make read-views`` reads
release 1.1's folder afresh with the open tools, and ``make signoff-eco``,
``make spare-read-views`` and ``make metal-read-views`` read release 1.2's,
release 1.3's and release 1.4's (``views/README.rst`` says what they read and
what they do not).

Reading the models
------------------

Read through the models of releases 1.1 and 1.2, the block's inputs show up
to about 30 ps more slack than the sign-off's flat timing, so the parent
should keep that much in hand at them. Their writer is kept, so that those
releases rebuild exactly.

Release 1.3's and release 1.4's models come from a corrected writer
(``(model by flow/timing_model.tcl)`` in their first line). Each arc is the
block's own delay or check: the check arcs hold the block's 5% derates, and
the delay arcs are left for the parent's derates to scale. A parent that times
real paths through the models, with its clocks propagated and with
``set_timing_derate -early -cell_delay -net_delay 0.95`` and ``-late`` 1.05
as the sign-off sets them, gets the block's part of each path.

To compare the models with the block's own sign-off, read them against the
port budgets as the sign-off does:

* each budget of the port timing table below as the port's outside delay,
  the figure as the maximum and 0 as the minimum;
* ``BUFx2_ASAP7_75t_R`` driving every input and 4 fF on every output;
* each maximum counted from the clock's ``reference_late_ps`` and each
  minimum from its ``reference_early_ps`` in the corner's port table, not
  from the model's clock tree paths.

Read so, release 1.3's models put every port group within 4.95 ps below and
1.34 ps above the table's flat slack, setup at SS and hold at FF, and every
group meets its budget (run r21). Release 1.4's models, from the same writer
on the metal-only layout, read within 4.93 ps below and 1.34 ps above their
table (runs r23 and r24). ``make spare-read-views`` and ``make metal-read-views`` fail
if a group is more than 5 ps above or 15 ps below the table, or negative where
the table is not. Only the worst port of each group is compared. Hold through the
slow model and setup through the fast one are not compared.

=============== ============= ============= ============= =============
port group      SS setup,     SS setup,     FF hold,      FF hold,
                flat (ps)     model less    flat (ps)     model less
                              flat (ps)                   flat (ps)
=============== ============= ============= ============= =============
``pix_*`` in           202.63         -2.16         23.53         +1.34
``pix_*`` out           83.51         -4.90        136.47         -0.08
``blk_*`` out          108.90         -4.06         59.29         +0.08
``nbr_*`` in           169.12         -0.15         13.45         -0.11
``mode_*`` out         149.71         -4.95         81.31         +0.05
``fifo_*`` in           62.93         +0.09         67.83         -0.87
``fifo_*`` out          70.61         -4.74         71.66         +0.06
``ahb_*`` in           889.30         -0.53         11.10         -0.22
``ahb_*`` out          658.15         -0.45         55.74         +0.02
``hresetn`` in         839.02         -0.27         28.51         -2.21
=============== ============= ============= ============= =============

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
of the bound (at SS about 865 ps to ``fifo_valid`` in release 1.4 and 759 ps
to ``pix_ready`` in the 1.2 GHz grade, run r30), so a neighbor must take these outputs as reset by
``rst_n`` itself and must not sample them on the first ``clk`` edge after a
flopped ``rst_n`` falls.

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
For ``clk`` these lie 18.9 ps after and before the mean at SS and 11.5 ps at
FF, and for ``hclk`` 7.8 and 4.4 ps (release 1.3's port tables give them for
each corner). The block's inputs are therefore met with that much in hand.
An output is met counted from the reference: at SS its data may reach the
neighbor up to 18.9 ps (``clk``) or 7.8 ps (``hclk``) later than its budget
counted from the mean gives, and at FF it may change up to 11.5 ps or 4.4 ps
earlier. The neighbors must allow for this at their inputs. The 1.2 GHz
grade is a layout of its own with its own clock tree, so its mean and
reference arrivals are its own, and the parent balances its tree to them
when it swaps the grades. Each release's port tables give them for every
port group.

=============== ============ ================ ================ ================
``clk`` arrival corner       mean (ps)        reference late   reference early
                                              (ps)             (ps)
=============== ============ ================ ================ ================
release 1.4     SS           240.4            260.2            220.6
release 1.4     FF           159.2            170.5            147.8
release 2.0     SS           238.4            255.9            220.9
release 2.0     FF           154.6            165.4            143.8
release 3.0     SS           226.8            244.6            209.0
release 3.0     FF           150.5            161.1            139.8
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
entry from that slice. In release 1.4 such a block raises no NBR_MISSING when
their cost does not arrive (releases 1.2 and 1.3 raise it), so the neighbor
paths can stop sending costs for the slice without an error, as long as no
cost comes between two windows. With ``PATTERN_OFF`` clear, a block whose
cost is missing or comes after the window is won by pattern mode, with
NBR_MISSING.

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
in both grades).
The chip's test timing must deliver these times at the block after its pads
and wires.

=============================== ================================================
port                            timing in shift mode, from the mean clock arrival
=============================== ================================================
``scan_in``, ``scan_en``        change from 0.5 ns and are stable by 1.5 ns
``scan_out``                    strobed at 8.0 ns, stable from 7.5 to 8.5 ns
=============================== ================================================

Swapping the grades
===================

The 1.2 GHz grade (release 2.0) takes the place of release 1.4 in the parent
without a change to the parent's floorplan or routes. Its abstract is
interchangeable with release 1.4's: the same outline, every signal pin of the
same shape on the same layer at the same place, the same pin order on each
edge, and the same VDD and VSS straps on M8 and M9 with the V8 vias between
them. The parent's power connections and its routes to the pins therefore
stand as they are. The function at the ports is release 1.4's cycle for
cycle, AHB-Lite reads included, so the neighbors' logic and the register
software do not change either.

To swap, the parent takes the grade's views from ``views/release-2.0/``:

* ``pme.lef``, whose pins and straps are release 1.4's.
* ``pme_slow.lib`` and ``pme_fast.lib``, the grade's timing models at both
  corners, read as *Reading the models* says, with the reference arrivals of
  ``pme_ports_slow.tsv`` and ``pme_ports_fast.tsv``. The grade's port tables
  have a row for every port, and ``make grade-read-views`` holds every port
  of the models within 5 ps above and 15 ps below the flat timing.
* ``pme_func.sdc`` and ``pme_shift.sdc``, the constraints that the grade was
  timed with.
* ``pme_scan_chains.tsv``, because the grade's layout has chains of its own
  and the test program must follow them.

The GDS, the netlist and the parasitics come from the grade's own build, as
for every release. The grade is a new layout on every layer below M8, so a
chip that takes it needs new base masks as well as new metal masks, and a
metal-only fix made for release 1.4 does not carry over. The grade has spare
cells of its own on release 1.3's plan (*limavady-pme specification*,
Release 2.0: the 1.2 GHz grade).

With the grade the parent runs ``clk`` at 833 ps at the same corner (SS,
0.63 V, 100 C), and the block's constraints keep the same setup and hold
uncertainty. ``hclk``, the AHB-Lite budgets, the scan shift clock and the
tester timing of the scan ports do not change. What else changes for the parent is on the ``clk``
interfaces. The neighbors run on the same faster clock and get the budgets of
the port timing table above, 40 to 60 ps less than with release 1.4, and the
bound from ``rst_n`` to the four handshake outputs is 833 ps. The insertion
delay that the chip's test timing adds at the block's clock pins is the
grade's own, which its Liberty views give.

The grade draws more current through the same straps, because its SRAMs and
logic switch more often: 38.3 mW on the workload against 34.0 mW, with a
static drop inside the block of 0.54% on VDD and 0.51% on VSS with every macro
active (run r30) (*limavady-pme specification*, Release 2.0: the 1.2 GHz grade, Area
and power). The parent's own drop down to the M9 straps must be budgeted for
the grade's current, and the two drops add.

Swapping in the wide-word derivative
====================================

Release 3.0 holds its line store in four ``fakeram7_256x256`` instead of
sixteen ``fakeram_256x64`` and is otherwise release 1.4. It takes release
1.4's place in the parent in the same way as the 1.2 GHz grade: the same
outline, every signal pin of the same shape on the same layer at the same
place, the same pin order on each edge (``doc/pins/``), and the same VDD and
VSS straps on M8 and M9 with the V8 vias between them. The parent's
floorplan, power connections and routes to the pins stand as they are. The
function at the ports is release 1.4's cycle for cycle, AHB-Lite reads
included, and the derivative runs at release 1.4's ``clk`` of 943 ps with
release 1.4's port budgets and the same bound from ``rst_n`` to the four
handshake outputs, so the neighbors and the register software do not change
either.

To swap, the parent takes the derivative's views from
``views/release-3.0/``:

* ``pme.lef``, whose pins and straps are release 1.4's. Its obstructions
  below M8 are the derivative's own, because its macros and cells stand
  elsewhere. Over the block the parent routes power only on M8 and M9, as
  before, so its routes do not meet them, but its own checks must read the
  new abstract.
* ``pme_slow.lib`` and ``pme_fast.lib``, the derivative's own models at both
  corners. Their ports and budgets are release 1.4's, and the arcs behind
  them come from the derivative's layout. They are read as *Reading the
  models* says, with the reference arrivals of ``pme_ports_slow.tsv`` and
  ``pme_ports_fast.tsv``, whose rows cover every port. Read so, every one of
  the 804 ports reads from -6.57 to +0.06 ps against the flat setup slack
  through the slow model and from -9.46 to +1.15 ps against the flat hold
  slack through the fast one, within the +5 and -15 ps that ``make
  wide-read-views`` holds them to (run r37).
* ``pme_func.sdc`` and ``pme_shift.sdc``, the constraints that the derivative
  was timed with. They are release 1.1's with the SRAM derate on the new
  line macro.
* ``pme_scan_chains.tsv``, because the derivative's chains are its own and
  the test program must follow them.

The GDS, the netlist and the parasitics come from ``build/pme_wide``, as for
every release. The derivative is a new layout on every layer below M8, so a
chip that takes it needs new base masks as well as new metal masks, and a
metal-only fix made for release 1.4 does not carry over. The derivative has
spare cells of its own (*limavady-pme specification*, Release 3.0: a
derivative with a wide-word line store, Spare cells of release 3.0). Its GDS
holds ``fakeram7_256x256`` and ``fakeram7_64x256`` cells, which are empty in
the kit as for every release, and no ``fakeram_256x64``, so the chip's memory
release must supply the two ``fakeram7`` macros.

The derivative's clock tree is its own. At SS its mean insertion on ``clk``
is 226.8 ps, against release 1.4's 240.4 ps, with a skew of 26.1 ps and
10.9 ps between the port registers, against a limit of 47.2 ps (run r37).
The parent balances its tree to the derivative's mean arrival (*Port
timing*), and the chip's test timing adds the derivative's own insertion
delay, as its Liberty views give it. The arc from ``rst_n`` to the four
handshake outputs leaves +87.3 ps of its 943 ps bound at SS at worst (to
``blk_valid``, run r37), so it too uses most of the bound, and the neighbors
take those outputs as reset by ``rst_n`` itself, as with release 1.4.

With every macro active the derivative's macros draw the same 22.8 mW as
release 1.4's, by the specification's estimate of 4.8 mW for each line macro,
which the IR check uses as an upper bound (*limavady-pme specification*,
Release 3.0: a derivative with a wide-word line store, Targets and their
derivation). Each line macro draws four times the current of a 256 x 64 one,
over about four times its area. The static drop inside the block is 0.63% on
VDD (4.43 mV) and 0.69% on VSS (4.81 mV) against the 2% limit (run r37),
where release 1.4 has 0.44% and 0.43%. The parent budgets its own drop down
to the M9 straps from the rest of its share, and the two drops add, as for
every release.

The derivative is built and handed off by its own targets:

=========================== ===================================================
target                      what it does
=========================== ===================================================
``make wide-layout``        the derivative's flow from synthesis to the final
                            database, the GDS and the views in ``build/pme_wide``
``make wide-handoff``       copies the views into ``views/release-3.0``
``make wide-read-views``    reads the committed views afresh and holds the
                            models to their port tables
``make signoff-wide``       the sign-off of the derivative, then the project's
                            checks on its layout and RTL
=========================== ===================================================

The derivative's sign-off gave SIGNOFF PASS in the closing run (r37), and the
release run (r38) passed with ``--release`` on the same build.
