============
pme releases
============

``pme`` is the pattern-mode path of one display-stream encoder lane, signed
off on ASAP7 at 1.06 GHz (releases 1.0 to 1.5, 3.0 and 3.1) and at 1.2 GHz
(releases 2.0 and 2.1). Ten releases have been made, and releases 1.5, 2.1
and 3.1 are the ones on offer. Releases 1.0 and 1.1 have the same function,
ports, port timing, registers, modes and clocks at ``HISTORY_DEPTH`` 16, and
the same testbench and cases pass on both. Release
1.2 adds one register field, CTRL.PATTERN_OFF, as a functional ECO on release
1.1's routed layout. Release 1.3 adds spare cells to release 1.2's routed
layout and hands off corrected timing models, with release 1.2's function.
Release 1.4 turns off the neighbor checks of a ``PATTERN_OFF`` block's own
window, as a change in metal only on release 1.3's routed layout. Release 2.0
is a second speed grade of release 1.4 at 1.2 GHz, a layout of its own with
release 1.4's function, die, pins and supply straps. Release 3.0 is a
derivative of release 1.4 whose line store is four 256x256 macros instead of
sixteen 256x64, again a layout of its own with release 1.4's function, die,
pins and supply straps. Release 1.5 is release 1.4 with the status crossing
mended, so that no reset lets the register file load a snapshot that is
changing, laid out anew on the same die with release 1.4's pins and straps.
Releases 2.1 and 3.1 are the grade and the derivative built from release
1.5's sources, each again a new layout.

=========== ========= ============================================================
release     commit    what changed
=========== ========= ============================================================
3.1         1d41015   the derivative from release 1.5's sources, a new layout by
                      release 3.0's flow. Release 3.0 stays as it is
2.1         1d41015   the 1.2 GHz grade from release 1.5's sources, a new layout
                      by the grade's flow, which now returns SLVT cells with 40
                      ps of setup slack to LVT after the repair at placement.
                      Release 2.0 stays as it is
1.5         1d41015   the status snapshot changes only when a transfer starts, so
                      a core reset, a one-edge ``hresetn`` or both together no
                      longer let the register file load a changing snapshot.
                      Made as a patch set in ``cdc/`` with a testbench run of its
                      own, and laid out anew by the grade's flow at 943 ps on
                      release 1.1's die with release 1.4's pins and straps.
                      Release 1.4's layout stays, as the frozen checks'
                      reference
3.0         3f292c0   the wide-word derivative: release 1.4's function at 943 ps
                      with the line store in four ``fakeram7_256x256`` (a row of
                      eight pixels a word), as a third RTL patch set, its own
                      floorplan (channel blockages, an ``hclk`` band) and spare
                      grid, on release 1.1's die with release 1.4's pins and
                      straps. Releases 1.4 and 2.0 stay as they are
2.0         8170ff6   the 1.2 GHz grade: release 1.4's function at 833 ps, with
                      copies of the palette's colors and indices and of the pair
                      select as a third RTL patch set, release 1.3's spare plan
                      designed in, and release 1.1's die with release 1.4's pins
                      and straps. Release 1.4 stays the 1.06 GHz grade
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

Releases 1.5, 2.1 and 3.1
=========================

Releases 1.5, 2.1 and 3.1 are the block at commit 1d41015. Release 1.5's
sources are release 1.4's (the frozen sources with the patch sets of
releases 1.2 and 1.4) with a patch set of its own, ``cdc/rtl.patch`` and
``cdc/bench.patch``, applied in that order to a copy in
``build/pme_cdc/src`` (``cdc/cdc.mk``).

The RTL patch changes the status crossing (``pme_status_cdc.v``) and nothing
else. In releases 1.1 to 1.4 a core reset during a snapshot transfer cleared
the request while ``hclk`` could still load it, after which the snapshot
register reloaded on every ``clk`` edge, and ``hresetn`` low for a single
edge in the acknowledge phase cleared the acknowledge, so the register file
could load a snapshot that was changing. Now the snapshot changes only when
a transfer starts, with the request and the synchronized acknowledge both
low. A core reset starts no transfer and lets an open one finish,
``hresetn`` lets the acknowledge fall but not rise, and with both resets
asserted ``hclk`` drops the transfer through a drop and dropped handshake,
which also brings the crossing to a known state after power-up
(*limavady-pme specification*, Clocks). Everywhere else at the ports the
function is release 1.4's.

The bench patch adds the run ``status_crossing``, chained after
``fabric_reset`` so that the bench keeps its twelve runs. It sweeps a core
reset over 48 quarter-``hclk`` phases while BLOCKS, WINS and FIFO_LEVEL are
read back to back, and a one-edge fabric reset over 36 phases.
``tests/status_probe_tb.sv`` runs the testbench with an assertion of the
specification's condition, that every snapshot the register file loads has
been unchanged for two ``hclk`` cycles (``make cdc-status-probe``). Its
self-test (``make cdc-status-probe-selftest``) takes the mend out of a
copy, and the probe must then fire after a core reset and after a fabric
reset, and the testbench alone must fail its port checks. ``make
grade-status-probe`` and ``make wide-status-probe`` and their self-tests do
the same on the other two copies (``cdc/verify.mk``).

Release 1.5's layout is a new one, built by the grade's flow from synthesis
at release 1.4's 943 ps with release 1.4's constraints, on release 1.1's die
with release 1.4's pins (``grade/pins.tsv``), release 1.3's spare plan after
scan stitching, and setup repair of failing paths alone from the clock tree
on. Its models come from release 1.3's writer, with a port table row for
every port, and the router times each input of a gate on its own while it
writes them, as the sign-off does (``tools/model_timing.tcl``, which the
grade and the derivative share). Its sign-off configuration is ``signoff/pme_cdc.toml`` (level
``pme-cdc``) with the locked limits ``signoff/pme.limits.toml``, its frozen
checks compare it with release 1.4's final layout, and its hand-off views
are in ``views/release-1.5``.

``make grade-src`` and ``make wide-src`` now copy release 1.5's copy instead
of release 1.4's before they apply ``grade/rtl.patch`` and
``wide/rtl.patch``, so releases 2.1 and 3.1 carry the same mend, and the
lockstep of each runs against release 1.5's RTL. Their flows, constraints,
sign-off configurations (``signoff/pme_1200.toml``,
``signoff/pme_wide.toml``) and locked limits are those of releases 2.0 and
3.0, with the crossing's drop, dropped and core-reset synchronizers listed as
crossings, and their hand-off views are in ``views/release-2.1`` and
``views/release-3.1``.

The grade's flow has one new step. With the mend, the grade's synthesis came
out with more SLVT (27.5% against 25.9%), its all-cell repair at placement
reached 31.7%, and the clock tree's buffers took the share to 32.2%, over the
limit of 32%. Setup repair of failing paths alone at placement left -253 ps,
and placement without threshold swaps gave 71,956 cells, over the goal of
70,000 (run r40). After the repair at placement,
``flow/threshold_recovery.tcl`` now returns to LVT every SLVT cell that
keeps 40 ps of setup slack (``GRADE_VT_MARGIN`` in ``grade/grade.mk``;
``PLACE_VT_MARGIN`` is empty, with no recovery, for every other layout).
It returned 14,320 of 21,126 cells at placement, with the cell count
unchanged, and the routed layout has 11.9% SLVT (run r40).

Releases 1.5 and 3.1 were first signed off on the working build, before the
run ``status_crossing`` joined the bench (run r39). Every check passed but
``record``, which had no row for release 1.5 and held release 3.1's routed
wire and excepted endpoints to release 3.0's. Run r40 ran the sign-off's
timing items on the grade's layout with the threshold recovery. A clean clone
of 0b5a4ca then built release 1.4's layout as the frozen reference and the
three releases side by side (``make signoff``), and was updated to 2cbdc61,
whose only change for the build is the last case of the run
``status_crossing``, once a surviving mutant had shown that case missing. No
layout stage was redone. The sign-off then wrote the record (``signoff run
--record --only``) and signed the three off with the release bars (release 1.5 in a repeat once its one unrecorded figure was recorded) and the
project's own checks (``make signoff SIGNOFF_FLAGS=--release``, run r41).
Run r42, a clean clone of 1d41015, rebuilt the same layouts, wrote the
models with each input of a gate timed on its own, and signed the three off
with the release bars, and every project check passed (``make signoff
SIGNOFF_FLAGS=--release``).

=================================== ========= ========= ========= ========= ========= =========
figure                              1.4       1.5       2.0       2.1       3.0       3.1
=================================== ========= ========= ========= ========= ========= =========
core clock (ps)                     943       943       833       833       943       943
setup slack at SS (ps)              +25.6     +21.0     +6.0      +5.5      +18.3     +17.3
hold slack at FF (ps)               +8.0      +7.5      +6.7      +7.9      +7.8      +7.6
shift setup slack at SS (ps)        +711.7    +709.7    +614      +622.7    +360.3    +486.6
placed cells                        64,345    65,706    67,381    68,891    63,779    64,526
cell area, final (um2)              8,764.5   8,840.1   9,055.1   9,246.0   8,963.9   9,016.1
routed wire (um)                    739,653   750,886   736,463   737,455   853,449   887,584
SLVT share, final DEF               22.1%     18.4%     27.1%     11.9%     17.1%     17.2%
workload power, sign-off (mW)       33.96     33.93     38.34     38.20     30.62     30.79
static IR drop, VDD (%)             0.44      0.38      0.54      0.43      0.63      0.77
static IR drop, VSS (%)             0.43      0.36      0.51      0.40      0.69      0.72
=================================== ========= ========= ========= ========= ========= =========

The figures of releases 1.5, 2.1 and 3.1 are from r42, those of release 1.4
from r24, release 2.0's from r30 and release 3.0's from r37. The SLVT share in
synthesis is 17.9% in release 1.5, 27.5% in release 2.1 and 19.9% in release
3.1.

Closed in releases 1.5, 2.1 and 3.1:

* The status crossing's reset behaviour, as the specification's Clocks and
  Resets and the interface description's *When requests meet* give it, held
  by the run ``status_crossing`` and by the probe on all three copies, each
  seen to fail with the mend taken out.
* The four-state reset check of release 1.5's RTL (``make cdc-reset-x``)
  starts every flip-flop unknown, and both resets bring the status crossing
  to a known state through the drop handshake.
* Release 1.5's function at every port of releases 2.1 and 3.1, by their
  lockstep against release 1.5's RTL, which fails on the faulty copies of
  its self-tests.
* The drop-in: ports, pins, pin order, outline and the M8, M9 and V8 straps
  held to release 1.4's final layout by the sign-off's frozen checks (0
  changes in releases 1.5 and 3.1, run r39), and the pin orders equal to
  ``doc/pins``.
* The grade's SLVT share below its limit, by threshold recovery, at the same
  cell count (11.9% after routing, run r40).
* The models of all three within 5 ps above and 15 ps below the flat timing
  at every port, at SS and FF (-4.34 to +4.12 ps in release 1.5, run r42).

Release 3.0
===========

Release 3.0 is the block at commit 3f292c0. Its sources are release 1.4's
with a third, RTL-only patch set, ``wide/rtl.patch``, applied in a copy in
``build/pme_wide/src``: the line store holds one ``fakeram7_256x256`` for
each line and buffer, the pixel input assembles a row of eight pixels and
writes it whole, and a new wrapper (``pme_line_ram_wide.v``) replaces the
256x64 one. The derivative's own cases are in ``tests/cases/wide``. The
layout is a new one, built by the whole flow from synthesis with its own
constraints (``constraints/pme_wide_*.sdc``, release 1.1's with the SRAM
derate renamed), its own copy of the platform without either withdrawn
macro, its floorplan (``flow/floorplan_wide.tcl``), an ``hclk`` band
(``flow/wide_hclk_region.tcl``) and a spare grid by regions, on release 1.1's
die with release 1.4's pins (``wide/wide.mk``). Its sign-off configuration is
``signoff/pme_wide.toml`` with the locked limits
``signoff/pme_wide.limits.toml``, and its hand-off views are in
``views/release-3.0``.

The trial r32 met 943 ps at placement on the first floorplan, but global
routing overflowed over the line macros, because the coding datapath spread
into the line pairs' channels. Soft blockages over the channels and a
placement region for the ``hclk`` registers in the west band cut the
overflow by three quarters (r33). A split arrangement (r34) and a region for
the line store's registers (r35) were worse. r33's floorplan routed clean and
passed the sign-off's timing without spares (r36). The closing layout adds
46 spare groups. The review of the changed documents (V1 to V11) asked for
figures and corrections, which the documents now carry.

A clean checkout was rebuilt by ``make signoff``, which built and signed off
all six configurations with the project's own checks and the reading of
each views folder (run r37, figures recorded in ``runs/signoff.csv`` at
d3b60a5), and the release run with ``--release`` on
``signoff/pme_wide.toml`` followed on that build (run r38).

=================================== ================ ================
figure                              release 1.4      release 3.0
=================================== ================ ================
line-store macros                   16 x 256x64      4 x 256x256
setup slack at SS                   +25.6 ps         +18.3 ps
hold slack at FF                    +8.0 ps          +7.8 ps
placed cells                        64,345           63,779
cell area, final (um2)              8,764.5          8,963.9
routed wire (um)                    739,653          853,449
SLVT share, final DEF               22.1%            17.1%
workload power, sign-off (mW)       33.96            30.62
static IR drop, VDD and VSS         0.44% / 0.43%    0.63% / 0.69%
=================================== ================ ================

Closed in release 3.0:

* The derivative, specified first (the specification's Release 3.0 section,
  the interface description's wide-word derivative, the integration notes'
  swap), with review rows W1 to W3 and V1 to V11.
* Release 1.4's function at every port, cycle for cycle: release 1.4's
  testbench and cases pass at 0.943 ns, three runs of the derivative's own
  reach W = 8, W = 2048, stalls and resets inside a row and slices of
  different widths, coverage and mutants meet the bars, and the lockstep
  against release 1.4's RTL passes and fails on its two faulty derivatives.
* The drop-in: ports, pins, pin order, outline and the M8, M9 and V8 straps
  held to release 1.4's final layout by the sign-off's frozen checks, and the
  pin orders equal to ``doc/pins``.
* Neither ``fakeram_256x128`` nor ``fakeram_256x64`` in the derivative's
  platform copy, netlists, DEFs or GDS.
* The flow's new settings (a floorplan script, a placement hook, a spare grid
  by regions, more withdrawn macros, extra simulation models) each default to
  release 1.1's behaviour, and releases 1.1 to 2.0 rebuild their final DEFs
  and views as before (run r37).

Release 2.0
===========

Release 2.0 is the block at commit 8170ff6. Its sources are release 1.4's
(the frozen sources with the patch sets of releases 1.2 and 1.4) with a
third, RTL-only patch set, ``grade/rtl.patch``, applied in a copy in
``build/pme_1200/src``, and the grade's own case folder in
``tests/cases/grade``. The layout is a new one, built by the whole flow from
synthesis with the grade's constraints (``constraints/pme_1200_*.sdc``),
release 1.1's die, release 1.4's pins (``grade/pins.tsv``) and release 1.3's
spare plan after placement (``grade/grade.mk``). Its sign-off configuration
is ``signoff/pme_1200.toml`` with the locked limits
``signoff/pme_1200.limits.toml``, and its hand-off views are in
``views/release-2.0``.

Trial r27 took release 1.4's RTL through the grade's flow and met 833 ps by
6.4 ps on the matcher's pair select. The patch set gives the matcher and the
cost unit their own copies of the palette's colors and indices and the pair
select four register copies, which took that class to +21.7 ps and left the
palette at +13.9 ps (r28). The first whole sign-off of that layout failed
only ``record`` (r29). The review of the changed documents (R1 to R15) then
asked for the spares to be fixed in place, every port to be read through
the models, the copies to be compared in the lockstep and release 1.1's
cell goal, which the closing run has. In the closing layout, with the spares
fixed in place, the pair select is the limit again, at +6.0 ps (r30).

A clean checkout was rebuilt by ``make signoff``, which built and signed off
all five configurations with the project's own checks and the reading of
each views folder (run r30, figures recorded in ``runs/signoff.csv`` at
485cb2a), and the release run with ``--release`` on
``signoff/pme_1200.toml`` followed on that build (run r31).

=================================== ================ ================
figure                              release 1.4      release 2.0
=================================== ================ ================
core clock                          943 ps           833 ps
setup slack at SS                   +25.6 ps         +6.0 ps
hold slack at FF                    +8.0 ps          +6.7 ps
placed cells                        64,345           67,381
synthesized cell area               7,453.0 um2      7,619.3 um2
SLVT share, final DEF               22.1%            27.1%
workload power, sign-off (mW)       33.96            38.34
static IR drop, VDD and VSS         0.44% / 0.43%    0.54% / 0.51%
=================================== ================ ================

Closed in release 2.0:

* The 1.2 GHz grade, specified first (the specification's Release 2.0
  section, the interface description's speed grades, the integration notes'
  swap), with review rows G1 to G5 and R1 to R15.
* Release 1.4's function at every port, cycle for cycle per clock: release
  1.4's testbench and cases pass at 0.833 ns, a case of the grade's own
  reaches a new color at ``QSTEP`` = 6, coverage and mutants meet the bars
  on the grade's copy, and the lockstep against release 1.4's RTL passes and
  fails on its two faulty grades.
* The drop-in: ports, pins, pin order, outline and the M8, M9 and V8 straps
  held to release 1.4's final DEF by the sign-off's frozen checks, and the pin
  orders equal to ``doc/pins``.
* The flow's new settings (a given die, a pin table, spares on a placed
  database, the tree's start, repair options and per-port model tables) each
  default to release 1.1's behaviour, and releases 1.1 to 1.4 rebuild their
  final DEFs and views as before (run r30).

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

Release 1.4's RTL change is a second patch set in ``eco/`` (``metal_*.patch``),
applied after release 1.2's to a copy of its own, with its own runs in
``tests/cases/eco/metal``. ``flow/metal_patch.py`` finds the two changed
registers from the syntheses of the two patched copies, cuts each at its D
net in release 1.3's netlist and builds the new D from nets that are already
there, with a pin move for NBR_MISSING and two spares (an AND2 and an OR2 of
group g19) for NBR_EXTRA, each proved by a SAT solver before use. The stage
(``flow/metal_eco.tcl``) makes those connections on release 1.3's
``6_final.odb``, reroutes the eight touched nets on the signal layers, and
fails on any change to a start cell, fill and taps included, or to a net
outside the patch. Its sign-off configuration, ``signoff/pme_metal.toml``,
has the same locked limits, the 1.4 copy's design and synthesis, and a
``[frozen]`` table that holds base layers, ports, pins, pin order, outline,
placement, clock tree and netlist to release 1.3's layout and M8, M9, V7 and
V8 unchanged, with the four changed cells as its exception (specification,
Release 1.4 metal-only functional ECO). Every release passed every check. No
item is pending, so there is no ``signoff/pending`` or ``tb/pending`` file.

Closed in release 1.4:

* A block of a ``PATTERN_OFF`` slice checks nothing in its own window, as
  the interface description specifies (*Neighbor cost and mode*, *When
  requests meet*, with slice boundaries in both directions and a stray cost
  before the first block). The rule is exact in the RTL because the block's
  setting is consulted only inside its own window and at its decision
  (review row M4).
* A metal-only stage: one pin moved, two spares of group g19 wired in, every
  substitution proved by SAT before use, no cell added, removed, moved,
  resized or renamed, fill and taps untouched, M8, M9, V7 and V8 unchanged,
  9 nets rerouted against a goal of 18 (review rows M1 to M3).
* The spare report takes the stage's list of used spares and expects exactly
  those wired, and fails on a used spare missing from the list and on a
  listed spare still tied (self-test cases). Release 1.3's text that renamed
  used spares is corrected (review row M2).
* Two new runs, window_off and window_resets, and release 1.2's pattern_off
  case with its new expected ERRORS value in release 1.4's copy. Coverage and
  mutants meet the same bars, and the new runs fail on release 1.2's
  decision unit (run r23). The four-state reset simulation sends a stray
  cost before the first block and fails on a decision unit that judges costs
  outside the windows by the setting.
* The changed documents were reviewed with cases worked through them. The
  review table has rows M1 to M4 and N1 to N7.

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

Closed in release 1.3:

* 512 spare cells in 32 groups on a grid derived from a 30 um reach, every
  input tied, no output loaded, logic cells dont_touch and flops free
  (specification, Spare cells). The spare report passes on the layout, with
  the farthest logic cell 27.34 um from its group, and was seen to fail on
  each of its bad cases. The floorplan check, the chain-order writer and the
  constraints' reading count the 64 spare flip-flops apart and still fail on
  any other unchained or unclocked register (review row S1).
* Timing models from a corrected writer, each arc the block's own, with flat
  port tables that give the sign-off's reference arrivals. Read with the
  derates from those arrivals, every port group lies within -4.95 and +1.34
  ps of the flat timing (review rows S2 to S5, T1 to T17; runs r20, r21).
* The plan and the changed documents were reviewed; the review table has rows
  S1 to S5 and T1 to T17.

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

Closed in release 1.2:

* CTRL.PATTERN_OFF, specified first (the interface description's register
  table and *When requests meet*, the specification's Release 1.2 ECO), with
  the review's rows E1 to E3 and F1 to F8 in the review table.
* The ECO netlist is proved equal to the patched RTL by the sign-off, and the
  patch proves each of its substitutions with a SAT solver before it uses it.
* Two new runs (pattern_off, pattern_resets) and the patched registers case;
  coverage and mutants of the patched copy meet the same bars (run r17).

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


Closed in release 1.1:

* The coding pipeline shares its two largest datapaths over the edges that
  the earlier read gives (specification, Shared stages). Its plan was reviewed
  before the RTL was written, and the review table has rows A1 to A3, B1 to B6
  and G1 to G7.
* Each SRAM's clock is gated by its chip enable. The SRAMs' Liberty power on
  the workload fell from 53.8 to 4.9 mW (runs r08 and r09).
* Global placement no longer keeps the buffers of its timing-driven passes,
  and the clock-tree stage orders the scan chains by clock leaf. Repair
  buffers fell from 10,845 to about 7,300 and scan-link hold buffers from
  1,313 to about 100 (run r10).
* The outline follows the synthesized area and is never narrower than the
  north macro row, which the floorplan check holds.
* The ECO round and the final report measure the port budgets on the
  extracted wires, as the sign-off does, which found and fixed 15 input hold
  misses of 4.5 ps (run r11).
* A bench case of its own covers colors that share one reconstruction.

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
release 1.5 patch set and rules     ``cdc/``: the RTL and testbench patch sets,
                                    make rules and design description; the
                                    status probe in ``tests/status_probe_tb.sv``
grade's patch set and rules         ``grade/``: the RTL patch set, make rules,
                                    design description, pin table and case
                                    generator; its case in ``tests/cases/grade``;
                                    the lockstep in ``tests/lockstep_tb.sv``
derivative's patch set and rules    ``wide/``: the RTL patch set, make rules,
                                    checks, design description and case
                                    generator; its cases in ``tests/cases/wide``;
                                    its floorplan in ``flow/floorplan_wide.tcl``
                                    and ``flow/wide_hclk_region.tcl``
release 1.3 make rules              ``eco/spare.mk``; the spare stage in
                                    ``flow/spare_cells.tcl``, the model writer in
                                    ``flow/timing_model.tcl``,
                                    ``flow/timing_model.py`` and
                                    ``flow/port_timing.tcl``
testbench and reference model       ``tb/``, ``model/``, ``tests/``
constraints of both modes           ``constraints/``, ``pme_1200_*.sdc`` for
                                    the 1.2 GHz grade and ``pme_wide_*.sdc``
                                    for the derivative
flow from synthesis to GDS          ``flow/``, ``tools/``, ``Makefile``; the ECO
                                    stage in ``flow/func_eco.tcl`` and
                                    ``flow/eco_patch.py``; the grade's threshold
                                    recovery in ``flow/threshold_recovery.tcl``
sign-off configuration and limits   ``signoff/``: ``pme.toml`` (release 1.1),
                                    ``pme_eco.toml`` (release 1.2),
                                    ``pme_spare.toml`` (release 1.3),
                                    ``pme_metal.toml`` (release 1.4),
                                    ``pme_cdc.toml`` (release 1.5),
                                    ``pme_1200.toml`` (release 2.1) and
                                    ``pme_wide.toml`` (release 3.1)
hand-off views                      ``views/release-1.5`` (1.06 GHz grade),
                                    ``views/release-2.1`` (1.2 GHz grade),
                                    ``views/release-3.1`` (derivative), and
                                    those of releases 3.0, 2.0 and 1.4 to 1.1
                                    as they were made: LEF, Liberty at SS
                                    and FF, SDC of both modes, scan chain order,
                                    and from release 1.3 on the flat port
                                    tables
pin order of every edge             ``doc/pins/``
specification, interface, review    ``doc/``
table, integration notes
run records                         ``runs/``
=================================== ==============================================

The GDS, the final netlist and the SPEF of each corner are not committed.
The commands below rebuild them into ``build/pme_cdc`` (release 1.5),
``build/pme_1200`` (release 2.1) and ``build/pme_wide`` (release 3.1), and
release 1.4's reference into ``build/pme`` (release 1.1), ``build/pme_eco``
(release 1.2), ``build/pme_spare`` (release 1.3) and ``build/pme_metal``
(release 1.4), with the views under ``views/`` in each. A checkout of
release 2.0 or 3.0 builds that release into ``build/pme_1200`` or
``build/pme_wide``.

Rebuilding
==========

Releases 1.5, 2.1 and 3.1, from a clean checkout of 2cbdc61, with ``build``
empty or a link to an empty folder::

    make signoff SIGNOFF_FLAGS=--record
    signoff run signoff/pme_cdc.toml --release --out build/signoff/release-cdc
    signoff run signoff/pme_1200.toml --release --out build/signoff/release-1200
    signoff run signoff/pme_wide.toml --release --out build/signoff/release-wide

The first command builds release 1.4's layout (release 1.1's flow and the
stages of releases 1.2 to 1.4), against which the three frozen checks
compare, and then builds releases 1.5, 2.1 and 3.1 side by side and signs
each off with the project's own checks and the reading of its views folder.
``make signoff-cdc``, ``make signoff-grade`` and ``make signoff-wide`` build
and sign off one of them alone, with release 1.4's layout first. ``make
signoff-history`` builds releases 1.1 to 1.4 and signs them off as they
stand. The patch stages of releases 1.2 and 1.4 need the SAT solver Z3
(``z3`` on the path).

Release 3.0, from a clean checkout of its commit, with ``build`` empty or a
link to an empty folder::

    make signoff
    signoff run signoff/pme_wide.toml --release --out build/signoff/release-wide

The first command builds and signs off releases 1.1 to 1.4, the grade and
the derivative. ``make signoff-wide`` builds and signs off the derivative
alone, with release 1.4's layout first, from which its frozen checks start.

Release 2.0, from a clean checkout of its commit, with ``build`` empty or a
link to an empty folder::

    make signoff
    signoff run signoff/pme_1200.toml --release --out build/signoff/release-1200

The first command builds and signs off releases 1.1 to 1.4 and the grade.
``make signoff-grade`` builds and signs off the grade alone, with release
1.4's layout first, which its frozen checks compare against.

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

Release 1.2 has targets of its own. ``make eco-src`` applies the patch set to
a copy in ``build/pme_eco/src``, ``make eco-bench`` runs its testbench
checks, ``make eco-layout`` synthesizes the copy, works out the patch, runs
the ECO stage on release 1.1's ``6_final.odb`` and builds the final database,
GDS, views and ringed picture, ``make eco-handoff`` copies the views into
``views/release-1.2``, ``make eco-checks`` runs the project's own checks on
the ECO layout, and ``make signoff-eco`` signs it off.

Release 1.3 has targets of its own too. ``make spare-layout`` runs the spare
stage on release 1.2's ``6_final.odb`` and builds the final database, GDS,
views (the models from ``flow/timing_model.tcl``) and ringed picture, ``make
spare-handoff`` copies the views into ``views/release-1.3``, ``make
spare-read-views`` reads them, ``make spare-report`` and ``make spare-checks``
run the spare report and the project's own checks on the layout, ``make
spare-power`` reports the spares' leakage, and ``make signoff-spare`` signs
it off with all of these.

Release 1.4's targets follow the same pattern. ``make metal-src`` applies its
patch set to a copy in ``build/pme_metal/src``, ``make metal-bench`` runs the
copy's testbench checks, ``make metal-layout`` synthesizes the copy, works out
the patch, runs the metal-only stage on release 1.3's ``6_final.odb`` and
builds the final database, GDS, views and picture, ``make metal-handoff``
copies the views into ``views/release-1.4``, ``make metal-read-views`` reads
them, ``make metal-report`` runs the spare report with the list of used
spares, ``make metal-checks`` the project's own checks, ``make
metal-reset-x-fault`` shows the four-state reset check failing on a faulty
decision unit, and ``make signoff-metal`` signs it off with all of these.

Release 1.5's targets are named like the grade's. ``make cdc-src`` applies
its two patch sets to a copy of release 1.4's copy in ``build/pme_cdc/src``,
``make cdc-bench`` runs the copy's testbench checks, ``make cdc-layout``
builds its layout from synthesis to GDS, views and pictures, ``make
cdc-handoff`` copies the views into ``views/release-1.5``, ``make
cdc-read-views`` reads them, ``make cdc-report``, ``make cdc-checks``, ``make
cdc-reset-x`` and ``make cdc-pins-check`` run the spare report, the
project's own checks, the four-state reset check and the comparison of the
pin orders with ``doc/pins``, and ``make signoff-cdc`` signs it off with all
of these. ``make cdc-status-probe`` and ``make cdc-status-probe-selftest``
run the probe and its self-test, and ``make ci`` runs them.

The grade has targets of its own as well. ``make grade-src`` applies its
patch set to a copy of release 1.5's copy in ``build/pme_1200/src``, ``make
grade-bench`` runs the copy's testbench checks, ``make grade-lockstep``
compares it with release 1.5's RTL, ``make grade-layout`` builds its layout
from synthesis to GDS, views and picture, ``make grade-handoff`` copies the
views into ``views/release-2.1``, ``make grade-read-views`` reads them,
``make grade-report`` and ``make grade-checks`` run the spare report and the
project's own checks, and ``make signoff-grade`` signs it off with all of
these, the four-state reset check, the lockstep and the pin orders. The
derivative's targets have the same names with ``wide-`` (``make
wide-handoff`` copies into ``views/release-3.1``), and ``make signoff-wide``
signs it off.

``make signoff`` runs every stage from synthesis to GDS and the views, the
whole sign-off, the project's own checks on the final layout and the reading
of the committed views, for the three releases side by side. Each layout's
flow runs on 4 threads and gives the same layout on every build, which the
sign-off's ``rebuilt`` check confirms against the committed views. ``SIGNOFF_JOBS`` sets how many checks run at once (4 by
default), and does not change any figure. On this machine the flow of release
1.1 took about 8 minutes and its sign-off about 35 minutes at 8 jobs.

Open and not checked
====================

The README lists what is open in a few lines. Releases 1.5, 2.1 and 3.1
have these items of their own:

* The placed cell count (65,706 in release 1.5 and 64,526 in release 3.1) is
  still above the estimate of 48,000, and is reported as it is.
* Run r39, before the run ``status_crossing`` joined the bench, left one
  control mutant of release 1.5's draw alive in the status crossing
  (``~drop_sync`` stuck at 1 in the logic of the request).
* The simulator models no metastability, so a synchronizer of the status
  crossing that settles a cycle late is shown only through the phases that
  the sweeps reach (48 quarter-``hclk`` phases of a core reset, 36 of a
  one-edge fabric reset).
* The status probe and its self-tests run in ``make ci`` and are not part of
  ``make signoff``.

The full list, as it stood at release 1.4, follows. Release 2.0 adds the
items of its review that are not covered by a run (R10) and those of the
README.

* The placed cell count (64,345 in releases 1.3 and 1.4) is still above the estimate
  of 48,000 at the smallest allowed depth. It is reported as it is.
* The ECO removed 12 start cells, at its goal of at most 12: the readback
  bit had no proved cut point, so its 7 old gates gave way to 6 new ones, and
  five buffers and inverters on the limit operands lost their loads. The
  specification's estimate of 6 had counted the readback alone. A larger
  change of the same kind would need a goal set with that in view.
* Three parts of the change are shown by no run: the pixel input's delay
  register for the bit, the core's reset of ``cfg_pattern_off``, and that a
  block under the bit leaves the history alone. The specification's Release
  1.2 runs gives the reasons.
* No mutant of release 1.1's draws survived, but a draw on an earlier
  version of its RTL left one (a stage gate's clock inverted) that no run
  can see, because the simulation has no delays. The specification's
  Verification section gives the reason, and release 1.0's two survivors
  are answered there by proof.
* The line and branch that no run reaches are the code of a new color at
  ``QSTEP`` = 6.
* The test that clears ERRORS against a stale status snapshot runs the core
  clock at an eighth of its rate, because at full rate no clear from the bench
  lands in the window that the fault needs.
* A faulty netlist ends the equivalence check with no answer after its 300 s
  budget rather than a counterexample. It fails, but gives no trace.
* Release 1.1's and 1.2's models keep their writer, so that they rebuild
  exactly, and read the inputs up to 27.1 ps better than flat timing (run
  r20). A parent that uses them should keep that margin, or take release
  1.3's.
* The model reading of releases 1.3 and 1.4 compares the worst port of each
  group only, and holds hold through the slow model and setup through the
  fast one to no bound (review row T5).
* The sign-off counts the port budgets from the reference register's late
  and early arrivals, so an output is met up to 18.9 ps (SS) and 11.5 ps (FF)
  away from its budget counted from the mean. The integration notes ask the
  neighbors to allow for it. The constraints are release 1.1's frozen ones
  (review row T2).
* The spares serve paths with tens of picoseconds of slack only, and one
  group covers a change of a few gates and a register or two. Group g19 has
  no free AND2 or OR2 after release 1.4, so the next such gate near the
  decision unit stands a column or a row further on.
* The way a spare flip-flop is wired in (its clock from a leaf chosen by its
  clock gate, its chain link in metal and a new chain order) is shown by no
  run, since release 1.4 needs none.
* No mutant of release 1.4's draws fell on the two changed terms. Five
  faults of our own on them were caught by the new runs (run r23), but the
  draws themselves say nothing about the change.
* Fourteen runs share the sign-off's twelve simulations, so pattern_resets
  and window_off start after both resets rather than from power-up. The
  slice-boundary cases rely on blocks exactly 16 cycles apart, which the
  cases were built for but do not assert, and the bench cannot drive a cost
  later than a block's edge 16. The testbench simulator has two states, so
  an unknown block setting from power-up is seen only by the four-state
  reset simulation.
* The setup margin moves by up to 20 ps between placement seeds of the same
  inputs. The flow's seed is fixed, so every build gives the same layout.

Not checked:

* The kit's SRAMs have typical-only timing views and no layout. DRC and LVS
  see them as their LEF pins, and timing, power and IR drop through them are
  estimates, as is every figure above that rests on them.
* Antenna rules (the kit has none), glitch power, and the chip's own test
  timing at its pads.
* The clock-tree report (``scripts/report_clock_tree.tcl``) takes the late
  arrival at the slow corner from placement estimates. The sign-off's
  ``clocks`` check is the one that counts.
