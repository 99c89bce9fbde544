==========================
limavady-pme specification
==========================

The design
==========

limavady-pme (level and top module ``pme``) is the pattern-mode path of one
encoder lane in the display engine of our XR headset processor. The engine
compresses the pictures for two 3840 x 3840 micro-OLED panels at 120 Hz before
they leave over MIPI DSI, and it has four lanes, two per panel. Each lane tries
several coding modes on every 8 x 2 block of pixels and keeps the cheapest one.

Our block sits between the composition pipe and the lane's other paths. It
takes the pixel stream of a slice, forms 8 x 2 blocks and hands each block to
the transform and prediction paths. It also codes the same block in pattern
mode: at most four colors per block, each either reused from a history of
recently sent colors or sent as a new quantized color, plus a color index per
pixel. Our cost is compared with the best cost that the neighboring paths
return, and when pattern mode wins the coded block goes to the rate buffer
through a FIFO. The pattern modes of the VESA Display Compression-M (VDC-M)
standard are the background for this. The coding rules below are our own and
the bit string is not the standard's syntax.

A panel needs 3840 x 3840 x 120 = 1.77 Gpixel/s, so each lane must take
885 Mpixel/s. We take one pixel per clock at 1.06 GHz (943 ps), which leaves
about 20% for blanking and stalls. In blocks, that rate is one block every
16 cycles, sustained.

The block is closed on ASAP7 at the SS corner (0.63 V, 100 C). It is one flat
level with 18 SRAM macros (six in release 3.0). Release 1.0 placed 81,806
cells (run r06), and release 1.1 shares the coding datapath over the block
interval and places 63,781 (run r12, see *Shared stages*). Release 1.2 adds
a register field that keeps pattern mode from winning (see *Pattern mode
switch*), made as an ECO on
release 1.1's layout (see *Release 1.2 ECO*). Release 1.3 adds spare cells to
release 1.2's layout and corrects the timing models of the hand-off (see
*Release 1.3 spare cells and timing models*). Release 1.4 stops a block of a
``PATTERN_OFF`` slice from checking its own neighbor window, as a change in
metal and vias only on release 1.3's layout (see *Release 1.4 metal-only
functional ECO*). Release 2.0 is a second speed grade at 1.2 GHz for panels
at 144 Hz. It does what release 1.4 does at every port and replaces it in the
parent as it stands (see *Release 2.0: the 1.2 GHz grade*). Release 3.0 is
a derivative of release 1.4 that holds its lines in four wider macros and
replaces release 1.4 in the same way (see *Release 3.0: a derivative with a
wide-word line store*). The macros of releases 1.0 to 2.0 are sixteen
``fakeram_256x64`` for the line store and two ``fakeram7_64x256`` for the
FIFO. The requirements estimated about
48,000 placed cells. The planned size is the measured one of the current
release, and *Planned size* under *Derived sizes and margins* breaks it down by
unit. The current memory release has no 256 x 128 macro, and the build removes
``fakeram_256x128`` from its copy of the platform so that no netlist, DEF or
GDS can contain it. Registers are on AHB-Lite, on their own asynchronous fabric
clock (``hclk``, 400 MHz). Ports and registers are specified in the interface
description (*pme interface*).

The parameter ``HISTORY_DEPTH`` sets the number of history entries. It moves
the area more than anything else because the matcher compares every color with
every entry. It may be set from 16 to 48, with the same throughput and latency
at every depth, and it is 16 in this build (the flow's setting and the top
level's default). The depth is the one that comes nearest to the requirements'
estimate of 48,000 placed cells. Even at 16 the block is well above that
estimate, and the README and the run records give the cell count as it is.

Data flow and pipeline
======================

Pixels (three 10-bit components) arrive in raster order. A slice is
W = 8 to 2048 pixels wide and H = 2 to 8192 lines high (both set by registers),
and ``pix_sos`` marks its first pixel. Lines 2k and 2k+1 of a slice form line
pair k, and block b of a pair holds pixels 8b to 8b+7 of both lines, so a pair
has W/8 blocks.

The writer stores pixels into one of two line-pair buffers in the line store
while the reader drains the other one. When the writer finishes a pair, the
pair is full and takes a tag with the slice width, the first-pair and last-pair
flags and the coding settings (``LAMBDA``, ``THRESH``, ``QSTEP``,
``PATTERN_OFF``) that the slice took at its ``pix_sos`` pixel. The reader
drains full pairs in the order they were written, block 0 first, and each block
carries its pair's settings down the pipeline. A pair is free again once its
last block has been read. After a core reset the first slice goes into buffer
0, and from then on the buffers alternate 0, 1, 0, 1 across slice boundaries.

The reader decides at edge -4 of a block whether to issue it. It issues the
block at that edge when all of the following hold:

* a pair is full,
* at least 16 cycles have passed since the previous issue, which is the same
  as 16 cycles between ``blk_valid`` edges because every block goes from its
  issue to its edge 0 in exactly four cycles,
* the FIFO has room: the FIFO level plus the earlier blocks still in flight
  is at most 127. A block is in flight from its issue at edge -4 to its edge
  13, when ``mode_valid`` rises, and a block that pattern mode wins stays in
  flight one edge more, to its edge 14. At a decision the level is the one
  before that edge, so the entry pushed at edge 13 counts in the level from
  edge 15. A block that loses leaves no entry and is out of flight after
  edge 13.

Because the next block can be issued at this block's edge 12, at most one
earlier block is in flight at an issue. Counting it keeps the level at or
below 128, and the level can reach 128. The rule is one edge conservative
after a losing block: its result is known at its edge 12, but it counts as in
flight until edge 13, so with the level at 127 the next block waits one cycle
more than it would have to.

A pair takes 2W cycles to write and 16 x W/8 = 2W cycles to drain, so with
pixels every cycle and the rate buffer always ready the two sides keep pace and
the rate is exactly one block per 16 cycles. The reader finishes a pair 16
cycles before the writer needs it again, so the writer never waits in that
case.

Cycle table
-----------

Edge 0 is the ``clk`` edge that raises ``blk_valid``. The line-store read
comes three cycles earlier and loads the palette input register alone at edge
-2. The bus register loads from the palette input register at edge 0, so
``blk_data`` changes only at edge 0 and holds between blocks. The coding
pipeline therefore has edges -1 to 12 for the palette, the match, the cost and
the compare. Blocks are at least 16 cycles apart and a block is finished at
edge 13, while the next block's first coding edge is its edge -1 (this block's
edge 15), so only one block is ever in the coding pipeline. A stage register
loads at the edges that the table gives for it and holds its value until the
same edges of the next block, and a later stage reads it only in between. Most
load once per block. The matcher's distance registers load twice (edges 4 and
5) and its stored tree level twice (edges 5 and 6), so nothing outside the
matcher reads them, and the distances that the cost unit needs travel in the
best registers.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - edge
     - unit
     - work
   * - -4
     - reader
     - Issue decided (pair full, spacing, FIFO room). The read address and
       enables of the eight macros of the pair being drained are registered.
   * - -3
     - line store
     - The eight macros sample one row address.
   * - -2
     - line store
     - 218 ps access and buffer select, captured in the palette input
       register. The block's settings load with it.
   * - -1 to 3
     - palette builder
     - Colors, color count and pixel indices, registered at edge 3.
   * - 0
     - line store
     - The bus register (at the ``blk_data`` pins) loads from the palette
       input register. ``blk_valid`` rises.
   * - 1 to 6
     - decision
     - Window in which ``nbr_valid`` is sampled (first one captured).
   * - 4
     - matcher
     - Distances of colors 0 and 1 to every entry registered.
   * - 5
     - matcher
     - Distances of colors 2 and 3 registered in the same registers. Colors
       0 and 1 go through the first two tree levels.
   * - 6
     - matcher, cost
     - Best entry of colors 0 and 1 registered. Colors 2 and 3 go through the
       first two tree levels. Quantized candidate of every color.
   * - 7
     - matcher, history
     - Best entry of colors 2 and 3 registered. Old entries equal to each
       candidate.
   * - 8
     - cost unit
     - Reuse or new per color, its reconstruction and its code field.
   * - 9
     - cost unit
     - Distortion of each pixel against the reconstruction of its color, and
       the field offsets.
   * - 10
     - cost, history
     - Distortion over 16 pixels (carry-save). Distinct reconstructions and
       the entries they remove.
   * - 11
     - cost, history
     - Packing, ``LAMBDA`` times distortion. Removed entries ahead of each
       entry.
   * - 12
     - decision, history
     - Our cost against the neighbor cost, with a limit of 0 under
       ``PATTERN_OFF``. One-hot select per history slot.
   * - 13
     - decision, history, FIFO
     - ``mode_valid`` rises. On a pattern win the history is updated and the
       coded block is pushed into the FIFO.

Read to bus is therefore 3 cycles (edge -3 to edge 0), which is the limit, and
bus to commit is 13 cycles (edge 0 to edge 13) against a limit of 14. The
testbench measures both on every block. Our model of the line-store macro
records the read edge, and an RTL assertion ties the history commit to the
``mode_valid`` edge, because both happen on fixed cycles. The testbench prints
them as ``FIGURE read_to_bus_cycles``, ``FIGURE bus_to_commit_cycles`` and, in
the workload run, ``FIGURE cycles_per_block``.

The next block's palette starts at its edge -1, which is this block's edge 15,
and its match is at this block's edge 20, well after the commit at 13. The
history is cleared at edge 1 of a ``blk_first`` block, after the previous
block's commit (edge -3) and before the block's own match (edge 4).

Shared stages
-------------

Only one block is in the coding pipeline at a time, and each unit works a few
of its 16 cycles and then holds. Release 1.1 uses that to share the two
largest datapaths over time. Moving the read two cycles ahead gives the coding
pipeline two more edges than release 1.0 had (edges -1 and 0, with the palette
moved up by two), and the ``mode_valid`` edge is fixed at 13 by the port
timing, so the shared work must fit in exactly those two edges.

*Matcher, one edge.* The distance stage handles two colors a cycle against all
entries, colors 0 and 1 at edge 4 and colors 2 and 3 at edge 5, into one set of
2 x ``HISTORY_DEPTH`` distance registers. Two minimum trees follow it. Each
tree reduces its color's distances in two edges as before (a radix-4 and a
radix-2 level into a stored level, then the rest), carrying the best entry's
index and color, and each color's result is carried forward in its own best
registers: colors 0 and 1 at edge 6, colors 2 and 3 at edge 7. Colors that are
not used (j >= n) are matched too, and their results are never read. One
color a cycle would end at edge 9 and push the compare past edge 12, so two is
the most sharing that fits.

*Cost unit, one edge.* Release 1.0 measured the distortion of every pixel twice,
against the quantized candidate (edge 7) and against the best entry (edge 9),
and picked one per pixel at edge 10. Reuse and new can't both be needed for a
color, so release 1.1 decides first (edge 8), registers the reconstruction of
each color, and measures the distortion once, against the reconstruction of
the pixel's color (edge 9). The reconstruction register is the one the history
reads, so it is not new. The decision now waits for colors 2 and 3 (edge 7),
and the distortion is one edge after it.

*What is not shared.* The palette keeps its five edges and its pairwise
compares, only two cycles earlier. Spreading its compares and sums over more
edges would need a second pass over the pixels (about four edges), which does
not fit. The history keeps its own exact compares of the candidates and the
reconstructions against the entries. It can't use the matcher's distances,
because a new color's reconstruction can equal a valid entry at a distance
above ``THRESH``, and two new colors can share one reconstruction. Both must
remove or insert the entry exactly once.

The stage registers of each unit are gated as before. The distance registers
load at edges 4 and 5, the stored tree level at edges 5 and 6, and each pair of
best registers once. Register counts and the size estimate follow, taken from
release 1.0's size breakdown (units kept apart, depth 16) and the register
widths of the new stages.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 14 14 20

   * - unit
     - registers, 1.0
     - registers, 1.1
     - cells, 1.0
     - cells, 1.1 (estimate)
     - change
   * - matcher
     - 1,332
     - 760
     - 19,502
     - 10,800
     - 32 distance units instead of 64, two trees instead of four
   * - cost
     - 1,103
     - 895
     - 15,674
     - 12,000
     - 16 pixel distances instead of 32, no per-pixel select
   * - block former
     - 109
     - 111
     - 381
     - 390
     - two more read stages
   * - coder stage sequence
     - 12
     - 17
     - 59
     - 80
     - five palette stages from the read
   * - palette, history, line store and the rest
     - 3,933
     - 3,933
     - 37,047
     - 37,047
     - unchanged
   * - sum of units kept apart
     - 6,489
     - 5,716
     - 72,663
     - 60,317
     -

The matcher's registers are 384 distance bits (2 x 16 x 12), two stored tree
levels of two nodes each (188), and four best registers (188). A node and a
best register hold 47 bits: a 12-bit distance, a found bit, a 4-bit index and
the 30-bit color. The cost unit drops one of its two 192-bit distortion registers and the
16 per-pixel reuse flags. The flat synthesis of release 1.0 was 6.4% below the
sum of the units kept apart, which puts the flat netlist at about 56,400 cells
and 7,600 um2. The layout of release 1.0 added 20.3% to the synthesized cells,
which would make about 67,900 placed cells. That leaves out the 480 new nets
from the palette input register to the bus register slices, which run up to
about 210 um along the row and may need up to about 1,000 repair buffers, so
the estimate is about 68,900 placed cells. The layout work of release 1.1
(fewer repair buffers in global placement, scan chains ordered by clock
arrival) aims below that. The figure is an estimate and not a bar. The
sign-off holds release 1.1 to at most 70,000 placed cells, against the
requirements' estimate of 48,000.

Pattern mode switch
-------------------

``PATTERN_OFF`` (CTRL bit 1) keeps pattern mode from winning, so that the lane
can run on the transform and prediction paths alone. The bit takes the path of
``LAMBDA``, one flip-flop per stage, and a slice is decided under the value
that it took at its ``pix_sos`` pixel. Like the other slice settings, an
applied value is used from the first ``pix_sos`` pixel accepted after the
``clk`` edge at which the set lands in the core (see *pme interface*,
Configuration transfer).

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - register
     - clock
     - loads
   * - ``ctrl_pattern_off`` in the register file
     - ``hclk``
     - At the end of a write to CTRL. ``hresetn`` clears it.
   * - crossing register, bit 44
     - ``hclk``
     - With the other bits, at the edge that starts an applied transfer. A
       resend sends the register unchanged and never loads it. No reset.
   * - ``cfg_pattern_off`` in the core configuration
     - ``clk``
     - When the core takes a set from the crossing register. ``rst_n`` clears
       it.
   * - ``next_pattern_off`` in the pixel input
     - ``clk``
     - At every edge, beside the pixel input register and the other ``next_*``
       settings.
   * - ``slice_pattern_off``, the slice tag
     - ``clk``
     - At the ``pix_sos`` pixel that starts a slice.
   * - ``pair_pattern_off[0]`` and ``[1]`` in the block former
     - ``clk``
     - When the writer finishes that pair.
   * - ``blk_pattern_off``, the block's settings
     - ``clk``, behind the settings gate
     - At edge -2 of a block, with the palette input register, from the tag
       of the pair that the block was read from. The pair select is
       registered at the block's issue (edge -4).

These are eight flip-flops. The crossing register grows from 44 to 45 bits,
and the new bit goes above the others (bit 44), so the fields of release 1.1
keep their positions, with ``ENABLE`` in bit 43 and ``QSTEP`` in bits 2 to 0.
The pixel input's delay register carries the bit with the other ``next_*``
settings. Without it, a set that lands at the edge that takes a ``pix_sos``
pixel could give the slice a new ``PATTERN_OFF`` with its old ``LAMBDA``. With
it, a set that lands at that edge gives the slice the old value of every
field, and the next slice the new ones.

The block's settings come through the pair select that is registered at the
block's issue, not through the reader's own pointer, which moves to the next
pair at the issue of a pair's last block. That pair is free from edge -3, but
its tag is written again only when the writer has filled it again, at least 16
pixels later, so at edge -2 it still holds the settings of the block's own
slice.

As for the other fields, only the register file's and the core's flip-flops have
a reset, and the others are always loaded before they are read. A fabric
reset alone clears CTRL and leaves the core's value as it is, and a core reset
alone clears the core's value until the resend brings back the last applied
one.

At edge 12 the decision compares against a limit of 0 when ``blk_pattern_off``
is set. A limit of 0 makes ``weighted < limit`` false for every cost, so
``win`` is 0, and the rest follows from it: ``mode_pattern`` 0 at edge 13, no
FIFO push, no history commit and no WINS count. The bit acts on the two
operands of the limit mux (``captured ? nbr_hold : 0xFFFFF``). In the RTL
``limit_captured`` is ``captured | blk_pattern_off`` and ``limit_hold`` is
``nbr_hold & ~blk_pattern_off``, so with the bit set the mux gives 0, and the
mux and the compare are written as in release 1.1. The two gated operands are
kept as nets in synthesis. With the bit at 0 each has the function of a net
that release 1.1 already has (the captured flag or a held-cost bit, or its
complement), so the ECO can cut the change there and leave release 1.1's mux
and compare in place (see *Release 1.2 ECO*). That costs one gate per
held-cost bit and one on the captured flag, ahead of the mux. The coding
pipeline still runs for such a block, and its result is dropped. In release
1.2 the capture and the checks of ``nbr_valid`` do not change, so NBR_MISSING
and NBR_EXTRA are raised as without the bit. Release 1.4 keeps the capture and
drops the checks of such a block's own window (see *Release 1.4 metal-only
functional ECO*).

No timing exception is declared for the new paths. The paths from
``blk_pattern_off`` through its buffers to the 21 gates, and from each
held-cost flip-flop through its new gate, go on through the mux and the
compare into ``win``, which loads at edge 12. They are timed in one cycle like
every other path, and the held-cost path has one gate more than in release
1.1. In the ECO's closing run (r17) the compare into ``win`` had 40.2 ps of
setup slack at SS before the ECO and 39.6 ps after it, the worst ``clk``
setup path 17.2 ps before and 17.1 ps after (on the flow's own extraction),
and the worst hold at FF 8.2 ps before and after. The sign-off's worst setup
and hold, +25.6 ps and +8.0 ps, did not move.

With the eight flip-flops, the register counts of the size breakdown (see
*Planned size*) become 121 in the register file, 95 in the configuration
crossing, 179 in the pixel input and 114 in the block former, 5,723 in all.

Coding algorithm
================

Pixel components are c0, c1 and c2 (``pix_data[29:20]``, ``[19:10]``,
``[9:0]``). The 16 pixels of a block are numbered p = 0 to 15 in raster order
within the block, pixels 0 to 7 from the upper line.

Palette builder
---------------

The builder first counts the distinct 30-bit values among the 16 pixels.

*Exact mode* applies with at most four distinct values. The colors are the
distinct values in the order of their first occurrence (pixel 0 first), n is
their number, and a pixel's index is the position of its value in that list.

*Luma mode* applies otherwise. Each pixel gets the luma
l = c0 + 2 x c1 + c2 (12 bits). With lmin and lmax the extremes over the block
and r = lmax - lmin, the level of a pixel is floor(4 x (l - lmin) / (r + 1)),
which lies in 0 to 3. In hardware the level is the number of k in {1, 2, 3}
with 4 x (l - lmin) >= k x (r + 1). Every non-empty level gets the mean color of
its pixels, floor(sum / count) per component. The colors are the non-empty
levels in ascending order, n is their number and a pixel's index is the rank of
its level among the non-empty levels. Note that n can be 1 in luma mode, when
five or more distinct colors have the same luma (for example (4, 0, 0),
(3, 0, 1), (2, 0, 2), (1, 0, 3) and (0, 0, 4)).

The division can use a reciprocal, because floor(s / c) equals
(s x ceil(2^18 / c)) >> 18 for every sum s below 2^14 and every count c from 1
to 16.

The builder's result (n from 1 to 4, four colors with unused ones 0, and 16
indices of 2 bits) is registered at edge 3.

Matcher
-------

For every color j < n and every valid history entry e, the distance is
d(j, e) = abs(c0 - h0) + abs(c1 - h1) + abs(c2 - h2) (12 bits), where h0 to h2
are the entry's components. The best entry of color j
is the one with the smallest distance, ties going to the lowest index. A color
has no match when the history holds no valid entry. The history of a slice's
first block (``blk_first``) is cleared before its match, so that block always
sees an empty history.

Cost unit
---------

The quantizer step s = ``QSTEP`` is 0 to 7. The new candidate of a component c
is q = c >> s, and its reconstruction is (q << s) | 2^(s-1) for s > 0 and q for
s = 0, which never exceeds 1023.

Color j is *reused* when it has a match and d(j, best) <= ``THRESH`` (unsigned
12-bit compare). Its reconstruction is then the history color of its best entry
and its code is that entry's index. Otherwise it is *new*, its reconstruction is
the per-component reconstruction above, and its code is the three q values.

The distortion D is the sum over the 16 pixels of the distance between the
pixel and the reconstruction of its color (16 bits, at most 16 x 3 x 1023 =
49,104).

The coded block is a bit string packed from ``fifo_data[191]`` downward, with
all bits below it 0. Its fields, in order, are:

#. n - 1, 2 bits,
#. for j = 0 to n - 1 a flag bit (1 for reuse), followed by the history index
   in ``IDX_BITS`` = ceil(log2(``HISTORY_DEPTH``)) bits for a reused color, or
   by q0, q1 and q2 in 10 - s bits each for a new color,
#. for p = 0 to 15 the pixel's index in w bits, where w is 0 for n = 1, 1 for
   n = 2 and 2 for n = 3 or 4.

Its length L goes to ``fifo_bits``. The longest string is
2 + 4 x 31 + 32 = 158 bits (four new colors at s = 0), which fits in 192.

As an example, take n = 2 at ``HISTORY_DEPTH`` 32 and s = 2, with color 0
reused from entry 5 and color 1 new. The string is ``01``, then ``1`` and
``00101``, then ``0`` and three 8-bit q values, then 16 index bits. It occupies
``fifo_data[191:143]``, so L = 2 + 6 + 25 + 16 = 49.

The cost is L + ((``LAMBDA`` x D) >> 4), with the 8-bit ``LAMBDA``. It is at
most 158 + (255 x 49,104 >> 4) = 782,753, so it always fits in 20 bits below
2^20 - 1 and never needs saturation.

Decision
--------

``nbr_valid`` and ``nbr_cost`` are registered at the port. The first
``nbr_valid`` sampled at edges 1 to 6 of the block in flight is captured, and
the interface description gives the outcome of an early, late, repeated or
missing one. A missing neighbor cost counts as 2^20 - 1, so pattern mode wins
then, unless the block's slice has ``PATTERN_OFF`` set. With it set the limit
of the compare is 0 and pattern mode never wins (see *Pattern mode switch*),
and since release 1.4 the block raises neither NBR_MISSING nor NBR_EXTRA for
its own window. An ``nbr_valid`` between two windows raises NBR_EXTRA in every
slice. Pattern mode wins when our cost is strictly lower than the neighbor
cost, and a tie goes to the neighbor. At edge 13 ``mode_valid`` pulses with
``mode_pattern`` set to the result. A win updates the history and pushes the
coded block at the same edge. A loss leaves both unchanged.

History update
--------------

The history holds ``HISTORY_DEPTH`` entries of 30 bits, each with a valid bit,
in flip-flops. Valid entries are always contiguous from entry 0. On a win with
reconstructions r0 to r(n-1), the update is the same as a move to front of
r(n-1) first, then r(n-2), down to r0 last. Each move removes a valid entry equal
to the value (exact 30-bit compare) and then inserts the value at entry 0.

This gives a closed form, which the RTL implements in one cycle. The new
history is the distinct values among r0 to r(n-1), in order of first
occurrence, followed by the old valid entries, in their order, that equal none
of those values. The result is cut to ``HISTORY_DEPTH`` entries.

For example, take an old history A, B, C, D and a block with n = 4 and
reconstructions B, Y, B, A (colors 0 and 2 both reuse B, and Y is new). The
sequential form moves A, then B, then Y, then B to the front and ends with
B, Y, A, C, D. The closed form takes B, Y, A, then the old entries that are
none of them (C, D), and gives the same history. B appears once, although two
colors reuse it.

A clear (at the first block of a slice, or by a core reset) makes every entry
invalid.

Memories
========

Line store
----------

The line store holds four lines, two line pairs double buffered, in sixteen
``fakeram_256x64`` macros. Every line is split across four banks, so each macro
holds one line position (upper or lower line of a pair), one bank and one
buffer. A 64-bit word holds two pixels, and bits 63 to 60 are 0.

Pixel x of a line (0 to 2047) is stored in bank x[2:1], row x[10:3], in word
bits [29:0] when x is even and [59:30] when x is odd. For example, pixel 1234
(binary 100 1101 0010) of the lower line of buffer 1 is in the macro for lower
line, bank 1, buffer 1, at row 154, bits [29:0]. It belongs to block 154, and
that block's other 15 pixels are at row 154 of the other seven macros of
buffer 1.

Because the banks interleave by word, the eight pixels of one block row are at
the same row address in all four banks. A block is therefore read from eight
macros in one cycle, and the read path has no bank select. The only select is
between the two buffers, whose macros stand side by side. The writer keeps an
even pixel until its odd neighbor arrives and then writes the word, so a macro
is written at most once every eight cycles while a line fills. Reads and writes
always go to different buffers, so the single port never conflicts.

FIFO
----

The FIFO holds 128 entries of 200 bits (``fifo_data`` in word bits [191:0] and
``fifo_bits`` in [199:192], with bits [255:200] written 0) in two
``fakeram7_64x256`` macros. Entry i is in macro i[0], row i[6:1], so successive
entries alternate between the macros. A push comes at most once every 16
cycles and wins a macro over a read in the same cycle, and the read follows a
cycle later. Reads refill a two-entry output buffer, so ``fifo_valid``,
``fifo_data`` and ``fifo_bits`` leave from flip-flops. The reader's room check
keeps the level at or below 128, so the FIFO never overflows. A full FIFO
stops the reader, then the writer, and so ``pix_ready``.

Macro models
------------

The macros' Liberty is typical only. We give their timing a 10% derate, and
every figure below that rests on it is marked as an estimate. The kit's
simulation model of ``fakeram_256x64`` ORs writes into memory and the
``fakeram7_64x256`` model is empty, so we use our own models of both. They are
single port and read first. At a rising edge with ``ce`` high the output takes
the old contents of the addressed row, and the row is written when ``we`` is
also high. With ``ce`` low the output holds.

Clocks, resets and test
=======================

Clocks
------

``clk`` (943 ps) runs every unit except the register file. ``hclk`` (2.5 ns,
asynchronous to ``clk``) runs the AHB-Lite slave and the register file. Two
transfers cross between them, each through ``pme_sync2`` two-flop synchronizers
with no reset:

* The configuration goes from ``hclk`` to ``clk`` as one set. An apply loads a
  45-bit crossing register, which no reset changes, and starts a four-phase
  request and acknowledge. The core loads its own configuration register from
  the crossing register when it sees the synchronized request high while its
  acknowledge is low.
* Status goes from ``clk`` to ``hclk`` as a snapshot (error events, block and win
  counters, FIFO level), by a four-phase handshake that repeats all the time.
  The core's configured flag crosses as a level.

Both receivers act on levels, not edges, so a transfer that a reset on the
sending side cuts short is either taken whole or not at all. The data paths
from the crossing register and from the snapshot register are held to one
``clk`` period by a data-path-only maximum delay, because the data is stable for
at least two cycles of the receiving clock before the synchronized request
loads it. The two clocks are otherwise asynchronous groups.

The snapshot register changes only when a transfer starts, with the request
and the synchronized acknowledge both low, and the status handshake is built so
that no reset opens a transfer early:

* A core reset starts no transfer and lets one already requested finish, so
  the register file keeps the last snapshot taken before the reset until the
  first one after it. The request has no reset.
* ``hresetn`` holds a raised acknowledge and keeps a low one low. A transfer
  that it interrupts is taken after the release, so no snapshot and no error
  event is lost.
* With both resets asserted, the ``hclk`` side raises drop. It then loads
  nothing and clears its acknowledge, and the core withdraws its request and
  answers with dropped once its own reset has ended. drop ends on that answer,
  and no sooner than three ``hclk`` edges after the two resets stop
  overlapping, so that an answer left from an earlier drop has left its
  synchronizer. The snapshot in flight is discarded, as a core reset discards
  unsent events and a fabric reset clears ERRORS.

The drop also brings the crossing to a known state after power-up, from any
contents of its flip-flops. For that, both resets must be asserted together for
at least four ``hclk`` cycles with both clocks running. drop, dropped and the
core's reset flag each cross through their own ``pme_sync2``.

The ``clk`` root is in the middle of the south edge. The SRAM clock pins hang on
the register tree, and the port registers along the south edge are balanced to
within 5% of the period (47 ps).

Every SRAM macro has its own clock gate in its wrapper, enabled by the macro's
chip enable. The gate samples the same ``ce`` that the macro samples at that
edge (a flip-flop in the line store, logic of flip-flops in the FIFO), so it
passes exactly the edges at which the macro reads or writes, and the macro sees
no other edge. A macro with ``ce`` low does
nothing at an edge, so the gate changes no function. It saves power, because
the macros' Liberty charges 1.345 pJ for each clock transition whether or not
the macro is selected, and a line-store macro is selected on about one edge in
sixteen (one write every eight cycles while its line fills, one read per block
of its buffer). The FIFO macros are selected once per push and once per read
into the output buffer. In the layout the macro keeps its own clock buffer
at the foot of its channel, as in release 1.0, now behind the gate, whose
clock input is on the register tree. The clock-tree stage reports each
macro's clock arrival, 238.5 to 265.5 ps at the slow corner against the
registers' mean of 251.0 ps in run r12, and the line-store read and the hold
at the macro inputs are timed with those arrivals. Like every other clock gate it has
``scan_en`` on its test enable, so shift mode clocks the macros too. Our
simulation models of both macros stop the simulation when their clock rises
while ``ce`` is low, unless the simulation runs in shift mode, so a gate that
passes an edge it should hold is seen at once.

Configuration delivery
----------------------

The core has a configured flag that ``rst_n`` clears. The ``hclk`` side has an
APPLIED flag that ``hresetn`` clears and an apply sets. While APPLIED is set, no
transfer is busy and the synchronized configured level is low, the ``hclk``
side sends the crossing register again unchanged. A core reset therefore gets
back the last applied set without software, and delivery never depends on the
parity of a toggle. Nothing is sent while APPLIED is clear, so the core never
gets the random contents of the crossing register after power-up, nor a set
that software has written but not applied. ``pix_ready`` stays low until a set
has landed with ``ENABLE`` set.

Resets
------

``rst_n`` is the core reset. It is asserted asynchronously and released
through ``pme_reset_sync`` after two ``clk`` edges. Every other core flip-flop
has a synchronous reset, because ASAP7 has no scan flip-flop with an
asynchronous reset. The four handshake outputs (``pix_ready``, ``blk_valid``,
``mode_valid``, ``fifo_valid``) are ANDed with the synchronized reset after their
flip-flops, so they fall in the same cycle as ``rst_n`` even while ``clk`` is
running slowly or stopped. That AND path is bounded by a maximum-delay
constraint.

A core reset alone empties the line store state, the coding pipeline, the
history, the FIFO (entries not yet popped are lost), the counters and the error
events not yet sent to the register file. It clears the core's configuration to
0 and its configured flag. The register file keeps its values. After release
the configuration is resent (if APPLIED is set), and the writer waits for a
``pix_sos`` pixel, which starts line pair 0 in buffer 0.

``hresetn`` is the fabric reset. The fabric releases it synchronously to
``hclk`` (as the AMBA AHB-Lite protocol specification requires), so the slave
uses it directly as a synchronous reset and takes a transfer in the first cycle
after release. A fabric reset alone returns the register file to its reset
values, clears ERRORS and APPLIED and returns the ``hclk`` side of the
configuration handshake to idle. The status handshake's acknowledge can fall
but not rise while ``hresetn`` is low, as *Clocks* describes. A fabric reset
never changes the core's configuration, and pixel traffic goes on. The crossing
register has no reset, so a configuration transfer cut short by ``hresetn`` can
still complete in the core with the unchanged set.

A clock gate's enable includes its group's reset and clear, so every gated
register with a reset value sees the reset. The history valid bits depend on
this most.

Test
----

Full scan uses SDFH flip-flops, swapped in after the floorplan. Sixteen chains
are stitched by location after the first global placement: one for the ``hclk``
domain and fifteen balanced chains for ``clk``. No chain crosses a clock domain
or ends on the first stage of a synchronizer. Once the clock tree is built, each
chain is ordered again leaf by leaf of the tree. It keeps its flip-flops and its
first and last flip-flop. Most links then join two flip-flops on one clock
leaf, whose clocks share their whole path, so that hold repair seldom pads
them. Links between leaves go from the later clock to the earlier one where the
wire allows. The clock gates are
``ICGx1_ASAP7_75t_R`` cells in the ``pme_clock_gate`` wrapper, with ``scan_en`` on
their test enable. The registers that load once per block (palette, matcher,
cost stages and history) are gated. ``test_mode`` takes the ``rst_n``
synchronizer out of the reset path. Shift mode runs every clock at 10 ns
(100 MHz). The RTL leaves ``scan_in`` unused and ties ``scan_out`` low until the
flow stitches the chains.

The tester drives ``clk`` and ``hclk`` together in shift mode. Chain 0 runs
on ``hclk`` and chains 1 to 15 on ``clk``. The tester holds ``test_mode`` high
and ``rst_n`` released while it shifts. The scan ports have budgets like every
other port, counted from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port
     - timing in shift mode, from the mean clock arrival
   * - ``scan_in``, ``scan_en``
     - change from 0.5 ns and are stable by 1.5 ns
   * - ``scan_out``
     - strobed at 8.0 ns, so it must be stable from 7.5 ns to 8.5 ns

At the block's clock pins these times come later by the insertion delay of
the block's tree (about 0.24 ns at the slow corner and 0.16 ns at the fast
one, as the Liberty views give it), which the chip's test timing must add.
Each chain's first flop then keeps about 0.5 ns of hold margin, less the
skew. ``scan_in`` and ``scan_out`` are timed on their chain's clock with
their hold checks, and ``scan_en`` is timed to every scan flop's and clock
gate's ``SE`` pin on both clocks.

Floorplan
=========

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - region
     - contents
   * - north row, west to east
     - Eight line-store pairs. A pair holds one line position and bank in both
       buffers, placed face to face (FN, then N) so that both pin edges share one
       channel with the buffer select. The pairs run upper line banks 0 to 3,
       then lower line banks 0 to 3, which is the order of ``blk_data``.
   * - north row, east end
     - The two FIFO macros, face to face around one channel.
   * - north edge
     - The ``pix_`` pins above the channel of the fifth pair, near the middle.
   * - south band
     - Bus register slices along the south edge under their pairs, the pixel
       packer and palette builder in the middle, the matcher and history east of
       them, cost and decision near the ``nbr_`` and ``mode_`` pins, FIFO control
       and output buffer under the FIFO channel and in the south-east corner.
   * - west end
     - AHB-Lite slave, register file and synchronizers, under the first pair.

Macros keep orientation N or FN, sit flush with the core's north edge and have
a halo for tap cells. The grid uses M1 and M2 rails, straps on M5 and M6 (M5
over the macros to reach their M4 supply pins), M7, and a mesh on M8 and M9
that carries power only. The block's supply pins are the M9 straps. Signals
stay on M1 to M7.

Derived sizes and margins
=========================

The figures below are worked from the macro views of the installed ASAP7
platform and from the limits of this specification. None of them comes from a
layout run yet. The first floorplan and global route, and the first synthesis,
check them and are reported in the run records.

Macro area
----------

A ``fakeram_256x64`` is 16.72 x 42.0 um = 702.24 um2, and sixteen of them take
11,235.84 um2. A ``fakeram7_64x256`` is 33.25 x 46.8 um = 1,556.10 um2, and two
take 3,112.20 um2. The macros therefore take 14,348 um2.

North row width
---------------

A line-store pair is 2 x 16.72 um plus a channel of about 7 um for the
2 x 131 used pins (60 read, 60 write, 8 address, clock, enable and write enable
per macro), which makes 40.44 um. Eight pairs take 323.5 um. The FIFO pair is
2 x 33.25 um plus a 30 um channel, because each FIFO macro uses 409 of its pins
(200 read, 200 write, 6 address and 3 control), which makes 96.5 um. The row is
420.0 um. Neighboring pairs stand 2 um apart, because abutted pairs put
their M4 obstructions closer than the spacing rule allows. The FIFO pair stands
2 um from the last line-store pair, and the row keeps a 2 um halo at both ends.
With the channels sized from the used pins (6.97 um and 30.08 um) the row needs
439.8 um, so the core must be at least that wide. The floorplan computes the row
from the macro views as it places them on the site grid. The channel widths are
estimates, which the first global route sets from its congestion.

Core and die
------------

Utilization counts standard cells and macros over the core area, as the
sign-off placement figure does. For a cell area A_cells, a starting
utilization of 52% and an outline of 5:1:

  A_core = (A_cells + 14,348 um2) / 0.52

  W_core = sqrt(5 x A_core),  H_core = W_core / 5

The core is never narrower than the north row. Where W_core falls short of the
row, the core takes the row's width on whole sites and H_core stays a fifth of
it, so the outline keeps 5:1 and the starting utilization falls below 52%.

The core is snapped to whole rows (0.27 um) and sites (0.054 um), and the die
adds a margin of four rows (1.08 um) on every side for the edge pins:

  W_die = W_core + 2.16 um,  H_die = H_core + 2.16 um

At the first estimate of about 7,500 um2 of cells, A_core is
21,848 / 0.52 = 42,015 um2, W_core is 458.3 um and H_core is 91.7 um, and the
die is 460.5 x 93.8 um. The core is 18.5 um wider than the north row needs. The
south band under the line store is 91.7 - 42.0 - 1 = 48.7 um high, and
43.9 um under the FIFO.

Below a certain cell area the row sets the width. A 439.8 um core at 5:1 is
439.8 x 88.0 = 38,702 um2, and at 52% that holds 20,125 um2, of which
20,125 - 14,348 = 5,777 um2 are standard cells. With fewer, the derived core
would be narrower than the row and the FIFO pair would not fit, so the
floorplan takes the larger of the two widths:

  W_core = max(sqrt(5 x A_core), W_row),  H_core = W_core / 5

When the row sets the width, the floorplan report gives the starting
utilization as measured. The synthesis at ``HISTORY_DEPTH`` = 16 gave
9,190.6 um2 in release 1.0 and is estimated at about 7,600 um2 in release 1.1
(see *Shared stages*), so the derived width (about 459 um) still sets the
core. The floorplan check holds the core to at least the row's width.

Die and core outline at RTL freeze
----------------------------------

The release 1.1 RTL is frozen at commit 24289b7 with ``HISTORY_DEPTH`` = 16.
Its synthesis gives 55,189 standard cells of 7,428.9 um2, so:

  A_core = (7,428.9 + 14,348.0) / 0.52 = 41,878.7 um2

  H_core = sqrt(41,878.7 / 5) = 91.52 um, which is 339 rows of 0.27 um, or 91.53 um

  W_core = 41,878.7 / 91.53 = 457.54 um, which is 8,473 sites of 0.054 um, or 457.542 um

=============== ==================== ================
outline         width x height (um)  area (um2)
=============== ==================== ================
core            457.542 x 91.530     41,878.8
die             459.702 x 93.690     43,069.5
=============== ==================== ================

The core is 5.00:1 at 52.0% starting utilization, and the derived width sets
it, 17.78 um wider than the north row (439.76 um on the site grid). As placed,
the line store runs from 1.08 to 338.24 um and the FIFO pair from 362.02 to
458.62 um, 23.78 um apart. Release 1.0's outline (RTL frozen at 596558f,
9,190.6 um2 of cells) was a core of 476.28 x 95.04 um and a die of
478.44 x 97.20 um (46,504.4 um2).

Planned size
------------

The requirements estimated the block at about 48,000 placed cells. Release
1.1's routed layout (run r12) places 63,781, with 8,693.3 um2 of standard
cells, and that measured figure is the planned size. Release 1.0 placed 81,806
(run r06). The tables below break the count down. They were generated by
``scripts/size_breakdown.py``, which ``make size`` runs after its syntheses, on
the synthesis inputs of run r12 (RTL frozen at 24289b7, ``HISTORY_DEPTH`` = 16)
and on r12's layout.

The flow's synthesis flattens the design, so only the register names tell the
units apart. For the breakdown the design is synthesized again with the same
libraries, constraints and settings, three times. The flat run gives the
flow's netlist byte for byte. In the second run every unit keeps its borders
and is built in place within the whole design (the columns cells, area and
share). In the third the whole design is optimized as in the flat run, and
every cell is then put back into its module (the columns marked flat). That
run has the same count of every library cell and the same registers as the
flow's netlist. No unit is synthesized alone, because the constraints name
only the top-level ports, and in place each unit gets its parameters and its
timing from the whole design. The SRAM macros stay inside the line store and
the FIFO as black boxes and are counted in no row. Clock-gate wrappers,
minimum nodes, adder trees and SRAM wrappers count in the unit that holds
them, and the register counts are equal in all three runs.

.. list-table::
   :header-rows: 1
   :widths: 26 11 11 11 11 11 11

   * - unit
     - registers
     - cells
     - area (um2)
     - share of area
     - cells, flat
     - area, flat (um2)
   * - pixel input
     - 177
     - 548
     - 82.6
     - 1.1%
     - 439
     - 77.1
   * - line store control
     - 1,059
     - 2,683
     - 426.5
     - 5.6%
     - 1,710
     - 383.8
   * - block former
     - 111
     - 391
     - 56.2
     - 0.7%
     - 295
     - 53.7
   * - palette
     - 887
     - 23,387
     - 2,952.5
     - 38.9%
     - 22,356
     - 2,895.5
   * - matcher
     - 760
     - 10,924
     - 1,377.5
     - 18.1%
     - 9,345
     - 1,270.6
   * - history
     - 943
     - 7,364
     - 989.0
     - 13.0%
     - 6,352
     - 941.9
   * - coder stage sequence
     - 16
     - 62
     - 7.7
     - 0.1%
     - 850
     - 42.3
   * - cost
     - 895
     - 9,542
     - 1,250.6
     - 16.5%
     - 9,479
     - 1,254.1
   * - decision
     - 48
     - 250
     - 34.2
     - 0.5%
     - 234
     - 33.7
   * - FIFO control
     - 434
     - 1,386
     - 206.2
     - 2.7%
     - 1,378
     - 205.9
   * - AHB slave
     - 14
     - 113
     - 12.0
     - 0.2%
     - 40
     - 6.3
   * - register file
     - 120
     - 474
     - 66.8
     - 0.9%
     - 404
     - 57.2
   * - configuration crossing
     - 93
     - 290
     - 42.8
     - 0.6%
     - 240
     - 41.9
   * - status crossing
     - 146
     - 652
     - 84.2
     - 1.1%
     - 564
     - 80.4
   * - two-flop synchronizers
     - 10
     - 20
     - 3.4
     - 0.0%
     - 16
     - 3.2
   * - reset synchronizer
     - 2
     - 8
     - 1.2
     - 0.0%
     - 3
     - 0.8
   * - top level
     - 0
     - 23
     - 1.7
     - 0.0%
     - 1,484
     - 80.8
   * - sum of units
     - 5,715
     - 58,117
     - 7,595.1
     - 100%
     - 55,189
     - 7,428.9

The units kept apart add up to 58,117 cells and 7,595.1 um2, which is 2,928
cells (5.3%) and 166.2 um2 (2.2%) more than the flat netlist. The difference
is the optimization across the borders that the flat run does. The only
flip-flops that synthesis may use have an inverted output, and a kept border
must carry the true value, so 2,836 inverters of the second run drive unit
outputs, which the flat run folds into the logic that reads them. In the flat
columns, cells that it merged across a border fall to the common parent, which
is why the top level holds 1,484 cells there.

Against release 1.0 (units kept apart, the estimate of *Shared stages* in
brackets):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - unit
     - registers, 1.0
     - registers, 1.1
     - cells, 1.0
     - cells, 1.1
   * - matcher
     - 1,332
     - 760 (760)
     - 19,502
     - 10,924 (10,800)
   * - cost
     - 1,103
     - 895 (895)
     - 15,674
     - 9,542 (12,000)
   * - palette
     - 887
     - 887
     - 23,360
     - 23,387
   * - history
     - 943
     - 943
     - 7,255
     - 7,364
   * - all units
     - 6,489
     - 5,715 (5,716)
     - 72,663
     - 58,117 (60,317)
   * - flat synthesis
     - 6,489
     - 5,715
     - 68,017
     - 55,189 (56,400)

The cost unit came out 2,458 cells below its estimate, which had allowed
little for the per-pixel select between the two distortions and the second
index select that the single distortion also removes. The coder's stage
sequence has one register fewer than estimated, because its palette sequence
needs four flip-flops behind the reader's start, not five.

The same run with the units kept apart at the other depths shows what an entry
costs:

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 16 16 16

   * - depth
     - matcher
     - history
     - other units
     - all cells
     - area (um2)
   * - 16
     - 10,924
     - 7,364
     - 39,829
     - 58,117
     - 7,595.1
   * - 32
     - 21,325
     - 14,477
     - 39,855
     - 75,657
     - 9,828.7
   * - 48
     - 32,875
     - 21,328
     - 39,697
     - 93,900
     - 12,175.0

From depth 16 to 32 an entry adds 650 cells (82.0 um2) to the matcher and 445
cells (58.8 um2) to the history, and from 32 to 48 it adds 722 and 428. The
matcher holds two 12-bit distance registers per entry (2 x ``HISTORY_DEPTH``,
384 bits at 16) with the subtractors and sums that load them, and its two
minimum trees grow with the entries. The other units stay between 39,697 and
39,855 cells at every depth. Without the matcher and the history the units
kept apart come to 39,829 cells, and the palette alone (23,387 cells, with the
pairwise compares of the 16 pixels and the level means of luma mode) is the
largest of them. Since 16 is the smallest allowed depth, no depth comes
nearer the estimate of 48,000.

The sign-off counts as placed cells every standard cell of the routed layout
except taps, end caps, fill and decap, and it leaves out the macros. The
layout adds 8,592 cells and 1,264.4 um2 to the synthesized netlist, and the
table reconciles exactly to the sign-off's 63,781 cells and 8,693.3 um2. The
last column says at which stage the surviving cells first appear (in the
placement databases, or only after them).

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - change from synthesis
     - cells
     - area (um2)
     - of which
   * - synthesized netlist
     - 55,189
     - 7,428.9
     -
   * - scan swap, flip-flops to SDFH
     - 0
     - +416.1
     - 5,708 swapped
   * - resized, size or threshold
     - 0
     - +85.5
     - 17,513 cells
   * - removed buffers and inverters
     - -411
     - -23.5
     -
   * - removed gates
     - -1,021
     - -119.4
     -
   * - tie cells, split among their loads
     - +177
     - +7.7
     - 177 at placement
   * - port buffers
     - +838
     - +67.9
     - 838 at placement
   * - slew repair buffers
     - +2,241
     - +216.6
     - 2,211 at placement, 30 from the clock tree on
   * - capacitance repair buffers
     - +183
     - +21.6
     - 183 at placement
   * - repair buffers and inverters
     - +3,586
     - +249.9
     - 2,825 at placement, 761 from the clock tree on
   * - gates of rebuilt logic
     - +1,464
     - +160.4
     - 730 at placement, 734 from the clock tree on
   * - clock tree buffers and inverters
     - +277
     - +77.6
     - 277 from the clock tree on; 277 buffers, 0 inverters
   * - SRAM clock buffers
     - +18
     - +4.7
     - 18 from the clock tree on
   * - hold buffers
     - +1,240
     - +99.1
     - 1,240 from the clock tree on; 672 elsewhere, 492 at SRAM inputs, 76 on scan links only
   * - placed cells
     - 63,781
     - 8,693.3
     -
   * - not counted: taps and end caps
     - 2,369
     - 69.1
     -
   * - not counted: fill and decap
     - 91,572
     - 13,675.7
     -
   * - not counted: macros
     - 18
     - 14,348.0
     -

Against release 1.0, the repair buffers and inverters fell from 10,845 to
3,586, because global placement no longer keeps the buffers of its
timing-driven passes, while placement now repairs slew with 2,241 buffers
(181 in release 1.0) and capacitance with 183. The hold buffers fell from
2,247 to 1,240, of which 76 sit on scan links only (1,313 in release 1.0)
because the chains are ordered by clock leaf behind the tree, and 492 at SRAM
inputs (865). The clock tree has 277 buffers (367), and each macro keeps its
own clock buffer (18), now behind its clock gate. Scan swaps 5,708 flip-flops
for SDFH cells, which adds 416.1 um2 and no cells.

Pins per edge
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - edge
     - ports
     - pins
   * - north
     - ``pix_valid``, ``pix_ready``, ``pix_data``, ``pix_sos``
     - 33
   * - south
     - ``blk_valid``, ``blk_first``, ``blk_data`` (482), ``nbr_valid``,
       ``nbr_cost`` (21), ``mode_valid``, ``mode_pattern`` (2), ``clk``,
       ``rst_n`` (2)
     - 507
   * - east
     - ``fifo_valid``, ``fifo_ready``, ``fifo_data``, ``fifo_bits``
     - 202
   * - west
     - AHB-Lite (86), ``hclk``, ``hresetn`` (2), ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out`` (34)
     - 122

That is 864 pins. ``clk`` and ``rst_n`` go in the middle of the south edge,
beside the clock root. The south edge has 507 pins in 458 um, about 0.9 um per
pin. The 480 ``blk_data`` pins sit under the line-store pairs, 60 per pair in
40.44 um, with bits in pixel order west to east (pixels 2b and 2b+1 of the upper
line under upper-line bank b, pixels 8 + 2b and 9 + 2b under lower-line bank b).
The east edge has 202 pins in 91.7 um, about 0.45 um per pin, which is still
more than nine M4 tracks (48 nm pitch) per pin. The west edge has 122 pins and
the north edge 33.

Static IR drop
--------------

The limit is 2% of 0.63 V, which is 12.6 mV on each rail. The design is one
flat level, so the whole 2% is measured inside the block from its M9 supply
pins, and the chip's grid above them takes its own share. We take every macro
as active, with the memory release's estimates of 1.2 mW per
``fakeram_256x64`` and 1.8 mW per ``fakeram7_64x256``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - macros
     - power (mW)
     - current at 0.63 V (mA)
     - per macro (mA)
   * - 16 x ``fakeram_256x64``
     - 19.2
     - 30.5
     - 1.90
   * - 2 x ``fakeram7_64x256``
     - 3.6
     - 5.7
     - 2.86
   * - all macros
     - 22.8
     - 36.2
     -

The same 36.2 mA flows in on VDD and out on VSS. For the macros alone the grid
must keep the effective resistance from the M9 pins below
12.6 mV / 36.2 mA = 0.35 ohm on each rail. The standard cells add their own
current, which is taken from the activity of the workload run once it exists.
All of these figures are estimates, because the macro power is.

Line-store read timing
----------------------

The tightest path across the floorplan is the capture of line-store data in the
palette input register at edge -2. Out of the 943 ps period:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - ps
     - left (ps)
   * - period
     -
     - 943
   * - setup uncertainty
     - 30
     - 913
   * - macro access, 218 ps with the 10% derate (estimate)
     - 240
     - 673
   * - setup of the capture flip-flop at SS (about)
     - 25
     - 648

About 650 ps is left for the buffer select and the wire. The palette input
register is in the middle of the south band, and the farthest pair (at the
west end) is about 210 um away along the row and 25 to 70 um across it, so the
wire is up to about 300 um with repeaters. All of this is an estimate.

The bus register loads from the palette input register at edge 0. Each slice of
the bus register sits under its own pair at the south edge, so this path is a
flip-flop to flip-flop wire of up to about 220 um, with a whole cycle and no
macro access in it.

Port budgets
------------

A port budget is the external delay at the pin, counted from the mean clock
arrival at the port registers, with a minimum of 0. The driving cell is
``BUFx2_ASAP7_75t_R`` and every port load is 4 fF. The time left inside the
block is the period less the budget and the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - interface
     - budget (ps)
     - period (ps)
     - left inside (ps)
   * - ``pix_`` in and out
     - 425
     - 943
     - 488
   * - ``blk_`` out
     - 470
     - 943
     - 443
   * - ``nbr_`` in
     - 520
     - 943
     - 393
   * - ``mode_`` out
     - 380
     - 943
     - 533
   * - ``fifo_`` in and out
     - 380
     - 943
     - 533
   * - ``ahb_`` and ``hresetn`` in and out
     - 1,250
     - 2,500
     - 1,220

``nbr_cost`` has the least time, and it is registered at its pin. ``blk_data``
leaves from the bus register at the pins, so its 443 ps is mostly the flip-flop
and a short wire.

Timing at the slow corner
-------------------------

The slow corner is SS at 0.63 V and 100 C, with 30 ps setup and 8 ps hold
uncertainty and a 5% derate on cells and nets. Besides the line-store read, the
long paths we expect are the matcher's distance stage, the minimum trees, the
``LAMBDA`` multiply and the history commit, which fans out to every entry. SLVT
cells must stay at or below 32% of all cells.

Release 1.2 ECO
===============

Release 1.2 adds ``PATTERN_OFF`` to release 1.1 as an ECO on release 1.1's
routed database, so that all that release 1.1's sign-off showed and the change
does not touch stays as it was. Release 1.1's RTL stays frozen at 24289b7, and
with its constraints and flow ``make`` still builds its database. The change to
the RTL, the reference model and the testbench is a patch set in ``eco/``,
which ``make`` applies to a copy in the build folder.

Two targets carry the word ECO. ``make eco`` is the flow's hold and setup
round on the routed database (``5_route.odb``), which writes ``7_eco.odb`` and
which release 1.1's build runs before its final stage. ``make eco-layout`` is
release 1.2's functional ECO. It starts from release 1.1's ``6_final.odb``,
made after that round, and works in a build folder of its own
(``build/pme_eco``). Its stage (``flow/func_eco.tcl``) writes
``8_func_eco.odb``, from which the flow's own rules make the final database,
the GDS and the views. ``make signoff`` runs release 1.1's sign-off and then
release 1.2's (``make signoff-eco``).

The patch is worked out on netlists (``flow/eco_patch.py``). The patched copy
is synthesized with the same synthesis script, and both syntheses and release
1.1's final netlist are simulated on the same random values of their ports,
flip-flops and macro outputs, in functional mode. Half of the patterns hold
the new flip-flops at 0. In each half a quarter of the patterns set every
source with a probability of 1/16 and a quarter with 15/16, so that decodes of
wide words (an address of 0, say) are reached too. A net of the patched
synthesis is matched when some start net has the same values, and so is a net
that only new flip-flops feed. Simulation only proposes: a SAT solver proves
each substitution below before the patch uses it, and a match that it refutes
is dropped.

The change set is every endpoint (a flip-flop's data input, an output port, a
macro input or a clock gate's enable) whose values differ between the two
syntheses, or that reads a new flip-flop. Output ports count, because the CTRL
readback reaches ``ahb_hrdata[1]`` through the read mux with no register on
the way.

For each changed endpoint the patch looks for the nets where the change
enters. These cut points are the lowest nets of the patched synthesis that
carry the change. Each reads a new flip-flop, has no match in the start
netlist, and has only inputs that are matched or do not carry the change.
Where a cut point, with the new flip-flops at 0, has the function of a start
net in the changed cones or of its complement, the patch builds the cut point from the patched
netlist back to matched nets, which takes a gate or two. Only the loads of
that start net inside the changed cones move to the new net, and a start gate
that also feeds unchanged logic is copied first, so that only the copy reads
it. The start logic after the cut stays as it was placed. An endpoint where
a cut point has no such start net, or where the substitution does not give
the patched function, gets its cone copied from the patched netlist back to
matched nets instead. Gates left without loads are removed.
The patch then simulates the patched start netlist again, proves every
changed endpoint and every new flip-flop's input equal to the patched
synthesis with the SAT solver, and fails on a difference or on a proof that
gives no answer. The sign-off's equivalence check then proves the whole ECO
netlist equal to the patched synthesis.

For this change the patch cuts at the 21 kept operand nets. With
``blk_pattern_off`` at 0,
``limit_hold[i]`` has the function of the output of its ``nbr_hold``
flip-flop and ``limit_captured`` that of the captured flag. Their loads in the
cone of ``win`` move to the new gates, so release 1.1's mux and compare, as
synthesis merged them and the layout placed and repaired them, read the gated
operands and stay where they are. The other loads of the captured flag (the
capture itself and the checks of ``nbr_valid``) keep reading it. Release 1.1's
logic after the operands computes ``weighted < limit`` from them, so with the
gated operands in their place it gives the patched decision, which the
proof and the equivalence check show on the netlist as built.

Bit 1 of the read mux has a cut point too, below ``ahb_hrdata[1]``, but no
start net has its function. Simulation matched one that differs only when
``QSTEP``'s address is read in a data phase, and the proof refuted it. That
cone is therefore built anew from the patched synthesis back to matched nets,
and the start gates of bit 1 that are left without loads are removed.

The stage then removes the gates left without loads and the fill where new
cells go, makes the new flip-flops scan flip-flops and stitches each into the
nearest of the shortest chains of its clock, places the new cells with every
start cell locked, reroutes the touched nets, repairs, refills, extracts and
writes the GDS and the views. New flip-flops keep the RTL's names, and
``blk_pattern_off`` takes the settings gate's output as its clock. Release 1.1
has no spare cells, so the ECO may change every layer.

The ECO has its own sign-off configuration in ``signoff/`` with the same
locked limits. It names the patched copy as the design and the new synthesis as
the synthesized netlist, and lists ``cfg_pattern_off`` in its
configuration-crossing entry. Its ``[frozen]`` table starts from release 1.1's
routed database and keeps ports, pins, pin order, outline, placement and the
clock tree, and each exception in it (the removed gates, the new flip-flops as
clock sinks) carries its reason. The scan shift simulation runs through every
chain of the ECO layout. Each release's hand-off views are committed in a
folder of their own (``views/release-1.1`` and ``views/release-1.2``), and
each configuration's ``rebuilt`` check names its own folder, so both are
checked in the same ``make signoff``.

Size estimate
-------------

The ECO's goals are set from an estimate of what the patch adds at each
change and what the layout adds after it.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 10 42

   * - change
     - cells added
     - cells removed
     - nets rerouted
     - basis
   * - new flip-flops
     - 8
     - 0
     - 32
     - Each drives a new net and joins a clock net, the scan enable net and a
       chain link.
   * - logic in front of them
     - 9
     - 0
     - 25
     - A mux or enable gate for each, and an inverter in front of the
       crossing bit. 9 new nets and 16 existing input nets.
   * - CTRL readback at ``ahb_hrdata[1]``
     - 7
     - 6
     - 34
     - Bit 1 of the read mux rebuilt with the CTRL term. 6 new nets, the
       output net, 22 input nets and the 5 nets of the removed gates.
   * - limit mux operands at edge 12
     - 21
     - 0
     - 42
     - The gates of the 21 cut points, one per held-cost bit and one on the
       captured flag. Each drives a new net, which the start's mux reads in
       place of the old operand, and reads an existing one.
   * - repair buffers
     - 5
     - 0
     - 5
     - 0.109 per cell for the 45 new cells above, rounded up.
   * - hold buffers
     - 2
     - 0
     - 2
     - 0.131 per flip-flop for the 8 new ones, rounded up.
   * - neighbors moved by the router
     - 0
     - 0
     - 52
     - One existing net per added cell.
   * - total
     - 52
     - 6
     - 192
     -

The gates in front of the new flip-flops are counted on the cones of a
``LAMBDA`` bit in release 1.1's synthesized netlist (the 55,189 cells of run
r12). There that bit has one gate in front of its flip-flop in the register
file, the core configuration, the slice tag, each pair entry and the block's
settings, and one inverter in front of the delay register. The crossing bit has
two, its mux and an inverter, because the only flip-flops that synthesis may
use have an inverted output. In the same netlist bit 1 of the read mux is six
gates whose inner nets nothing else reads. The CTRL term changes the function
of each of them, so none keeps a match. The cone is rebuilt from its 21 inputs,
the CTRL read decode and ``ctrl_pattern_off``, with seven gates in place of
six, and the six old gates are left without loads and removed. This row was
estimated before the method above was settled, and under it the readback is
cut below ``ahb_hrdata[1]`` instead. We keep the row as it was, because the
goals are twice the estimate.

The buffers follow release 1.1's layout (see *Planned size*). It added 6,010
repair buffers and inverters (2,241 for slew, 183 for capacitance and 3,586
others) to 55,189 synthesized cells, which is 0.109 per cell and 4.9 for
the 45 new cells. Away from the SRAM inputs it added 748 hold buffers (672
elsewhere and 76 on scan links) for 5,708 scan flip-flops, which is 0.131 per
flip-flop and 1.05 for the eight new ones.

A net counts as rerouted when its pins change. These are the output net of
every new cell, every existing net that a new cell reads or that a removed
gate read, the clock net, scan enable and chain link of each new flip-flop,
and the nets of the removed gates. Every new cell goes where fill stood, under
existing wires, and the router may move one of them to reach its pins, which
the last row allows for as one net per added cell. The counts leave out fill,
which the stage removes and puts back.

The goals in the ECO's configuration are twice these totals: at most 104 cells
added, 12 cells removed and 384 nets rerouted, with no start cell moved.

The ECO's closing run (r17) measured 64 cells added: 50 from the patch and
14 repair and hold buffers (estimate 7). The patch's 50 are the 8 flip-flops,
13 gates in front of them (estimate 9), 6 gates that rebuild bit 1 of the
read mux (estimate 7) and 23 on the limit operands (estimate 21): a gate
for each of the 20 held-cost bits, the captured flag's gate in both
polarities, and an inverter of the block flip-flop's output. It removed 12 start cells (estimate 6): the 7 old gates of bit 1,
and on the limit side two inverters of held-cost bits and three repair
buffers and inverters of the captured flag, whose loads the new gates took
over. No start cell was moved or resized, and 197 nets were rerouted. Every
figure is within its goal, and cells removed stand at their goal of 12.

Release 1.3 spare cells and timing models
=========================================

Release 1.3 adds spare cells to release 1.2's routed layout and writes timing
models that do not read the inputs better than the sign-off's flat timing. It
changes nothing else. The design, its RTL (the frozen sources with release
1.2's patch set) and its synthesis are release 1.2's, and the spares are in
neither, since they drive nothing. Like release 1.2, it is an all-layer ECO on
the routed database of the release before it. The spares were placed for a
metal-only functional ECO whose change was not known yet, so they are spread
over the block by a rule and not placed for any particular change. Release
1.4 is that ECO.

The stage (``flow/spare_cells.tcl``, ``make spare-layout``) starts from
release 1.2's ``6_final.odb`` and works in ``build/pme_spare``. It writes
``9_spare.odb``, from which the flow's own rules make the final database, the
GDS, the views and the picture, with the models from the corrected writer
(see *Timing models*). ``make signoff`` runs the sign-off of releases 1.1 and
1.2 and then release 1.3's (``make signoff-spare``).

Spare cells
-----------

Why a block of this kind carries spares. Every cell of the design serves its
function, and the spares are no exception to that rule in spirit. They are the
block's reserve for a fix after tape-out. A fix that can be built from cells
already on the wafer changes only metal and via masks, and the base layers
(wells, implants, diffusion, poly and the contacts) stay as they are. Without
spares the next functional fix needs every mask again. The spares carry no
signal, their inputs are tied, and they draw only leakage.

Each group holds twelve gates, two scan flip-flops and two tie cells, chosen
so that a small change can be built from one group.

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 52

   * - kind
     - cell
     - count
     - use
   * - ``inv``
     - ``INVx2``
     - 2
     - inversion, a polarity fix
   * - ``buf``
     - ``BUFx2``
     - 1
     - a delay or a split load
   * - ``nand2``
     - ``NAND2x1``
     - 2
     - gating, with ``nor2`` any two-input function
   * - ``nor2``
     - ``NOR2x1``
     - 2
     -
   * - ``and2``
     - ``AND2x2``
     - 1
     - an enable in one cell
   * - ``or2``
     - ``OR2x2``
     - 1
     - a set term in one cell
   * - ``aoi22``
     - ``AOI22x1``
     - 1
     - a two-way mux with an inverter
   * - ``oai22``
     - ``OAI22x1``
     - 1
     -
   * - ``xor2``
     - ``XOR2x1``
     - 1
     - a compare or parity bit
   * - ``sdfh``
     - ``SDFHx1``
     - 2
     - a new register, the flow's own scan flip-flop
   * - ``tielo``
     - ``TIELOx1``
     - 1
     - ties every input of the group low
   * - ``tiehi``
     - ``TIEHIx1``
     - 1
     - a constant one for a change that needs it

Every cell is named ``spare_gNN_KIND_K``, for example ``spare_g07_nand2_2``.
The name gives the group and the kind, so a metal-only change finds the
nearest spare of a kind by query, and the project's scripts that count scan
flip-flops, chains and clocked registers count the spares apart by it and
still fail on any other unchained or unclocked register. The tie-low cell's
output net ``spare_gNN_low`` drives every input of its group, the flip-flops'
clock, data, scan enable and scan input included. The tie-high cell's output
is on a net of its own, ``spare_gNN_high``, with no load, and every other
output is left open. The gates and the ties are set
dont_touch. The flip-flops are not, because a flip-flop that may not be
touched stops the clock tree builder in any later all-layer stage. A spare
flip-flop is on no scan chain and no clock.

The flavor of a group follows the logic around it: each group takes the
threshold that most logic cells within 15 um (Manhattan) of its grid point
have, and one ``inv``, one ``nand2`` and one ``nor2`` of every group are SLVT,
so that a fix on a fast path has a fast gate at hand.

Grid. Standard cells stand in two areas. The band under the north row runs
the whole core, 457.5 um, from the core's bottom edge at 1.08 um up to the
line store's halo at 48.59 um, so it is 47.5 um high (under the FIFO macros,
which are 4.8 um taller, it ends at 43.79 um). The only rows above it
are in the channel between the two FIFO macros, 26.0 um wide (397.3 to
423.3 um) and from 48.6 to 92.6 um high. The channels between line-store
macros have no rows. The rule that sets the pitch is that no placed logic
cell may be more than 30 um (Manhattan) from the centre of the nearest group.

The band has two rows of groups, at a quarter and three quarters of its
height (12.96 and 36.71 um). No point of the band is farther than a quarter of
its height, 11.88 um, from the nearer row, which leaves 18.12 um along the
row, so the pitch along the row may be up to 36.2 um. Thirteen columns
(35.2 um) would leave only 0.52 um for a group whose legalized cells are
centred off its grid point, and a trial placed some centres 2.9 um off. We
use fifteen columns, 30.5 um apart, for a worst case of 15.25 + 11.88 =
27.13 um at a grid point, which leaves 2.87 um. The centre of a group is the
mean of its cells' centres, and the stage fails when a centre is more than
2.5 um (Manhattan) from its grid point, or a spare more than 12 um. The FIFO
channel has two groups on its centre line, at a quarter and three quarters
of its height (59.6 and 81.6 um), which leaves at most 13.0 + 11.0 = 24.0 um
there.

That makes 32 groups, g01 to g32 numbered from west to east (g27 and g28 in
the FIFO channel), and 512 cells: 0.80% of release 1.3's 64,345 placed cells
and 63.9 um2, or 0.73% of its 8,764.5 um2 of standard-cell area. Each
tie-low drives 33 pins of its own group, 25 gate inputs and 8 flip-flop pins,
all within a few um. The spares put 96 cells into SLVT, and the final DEF's
SLVT share is 22.1% (22.2% in release 1.2, limit 32%).

Placement. Fill within 10 um along the row and five rows up and down of each
grid point is taken out, the group is created at its grid point, and every
start cell is locked while the legalizer puts the spares on free sites. Then
the 32 tie-low nets are routed incrementally (the router may move neighbors'
wires to reach the new pins), fill goes back, and the final stage extracts the
layout and writes the GDS and the views. No cell of release 1.2 moves, is
resized or is removed. Only fill and decap cells are taken out and put back.

How a metal-only change uses them. One group holds enough for a change of a
few gates and a register or two. Its buffer and inverters also serve the
repair that the change's wires need, and a larger change, or one that needs
more hold buffers on a scan link, takes cells from the next group. A new gate
takes the nearest unused spare of its kind and a new register a spare
flip-flop. Each input used is cut from the
group's tie net and wired to its source, and the output is wired to its
loads. A spare flip-flop gets its clock from a leaf of the tree that clocks
the registers it joins, chosen by their clock gate and only then by distance,
since the nearest leaf may belong to another gate. Its scan input and output
are stitched into the nearest chain of the same clock, and its scan enable
comes from the nearest net of the ``scan_en`` tree, all in metal. The
nearest group is at most 30 um from any logic cell, and its cells lie within
12 um of its grid point, so the first spare of a kind adds up to about 85 um
of wire to a path, there and back. A kind that a group holds once is
used up by the first change that needs it, and the next one stands a column
(30.5 um) or a row (23.75 um) further on, which can double that. Either costs
more than the worst setup slack at SS (+25.6 ps in release 1.2's sign-off).
Spares therefore serve changes on paths with tens of picoseconds to spare,
such as the register file and the control paths, and not on the coding
datapath's worst paths.

A spare keeps its name when a change uses it. The sign-off counts cells
added and removed by instance name, so a renamed spare would count as one cell
removed and one added, against a metal-only change's goal of none. The change
gives the spare report the list of the spares that it used instead, and the
report expects exactly those to be wired, with no input on a tie net and a
load on the output, and every other spare of the plan to be tied with no load.
A spare flip-flop stitched into a chain changes that chain's length and the
positions and inversions of every later flip-flop in ``pme_scan_chains.tsv``,
so the change writes the chain order anew for the test program. Its
sign-off's ``[frozen]`` table lists under ``except`` the cells whose
connections the change alters, which include the used spares and any new
clock sinks.

The spare report (``scripts/check_spares.py``, ``make spare-report``) lists
the spares by kind and group, with each group's free and used spares, and
fails when a group is missing or short of a kind, when a placed logic cell is
farther than 30 um from every group, or when
a spare that is not on the list of used spares has an output load, an untied
input, a clock or a chain link. Without a list, as on release 1.3, every spare
is held to that. A group counts every cell of the plan that is placed, used or
not, so it stays complete when a change takes its spares, and the reach of 30
um holds for the groups and not for each kind. Once a change has used a
group's only AND2 or OR2, as release 1.4 does in g19, the next one of that
kind stands a column or a row further on, as above.

Timing models
-------------

The hand-off models of releases 1.0 to 1.2 read the block's inputs better
than the sign-off's flat timing of the same layout, up to about 30 ps at
``fifo_ready``. Release 1.3 finds the causes in the paths, fixes the model's
part in the model writer, and says how a parent must read the models so that
they give the flat timing.

How the comparison is made. The parent reads a model as the sign-off reads
the block: clocks propagated, the constraints' 5% derates on cells and nets,
every port's budget as its outside delay (the maximum for setup and 0 for
hold), the ``BUFx2_ASAP7_75t_R`` driving cell on every input and 4 fF on
every output, and each budget counted from the same clock reference as the
flat timing. The model's worst slack of each port group is then set against
the flat worst slack of the same group, setup at SS and hold at FF.

The flat timing's clock reference is not the mean arrival itself. The
constraints give each budget a reference register (the one that
``at_mean_arrival`` names, nearest the mean), and the sign-off counts a
maximum delay from that register's late clock arrival and a minimum delay
from its early arrival, both with the derates. At SS the ``clk`` reference
register arrives at 259.31 ps on its late path and 221.47 ps on its early
path, 18.9 ps either side of the mean of 240.39 ps (11.5 ps at FF, and 7.8
and 4.4 ps for ``hclk``). The 5% derates on a 240 ps path account for about
12 ps on each side at SS. The rest was not broken down.

Cause. Run r20 took release 1.2's models apart, port group by port group,
against the flat sign-off timing of its layout:

* The reader counted the budgets from the midpoint of the model's shortest
  and longest clock tree paths. Against the reference register's late and
  early arrivals that reads every input better and every output worse, by
  18.9 ps plus the midpoint's own error (3.5 ps on release 1.2, 12.3 ps on
  release 1.0). This is the largest part, and it is the reader's.
* The reader set no derates, so the outputs missed the late derate on their
  launch paths (29 to 35 ps at SS). The models' check arcs already held the
  derates and their delay arcs did not, so nothing was counted twice.
* The old writer used the router's extraction, which has 8.7% more wire
  capacitance than the sign-off's and moved port groups by up to 13.6 ps.
  This is the model's own error.

Fix. ``flow/timing_model.tcl`` writes release 1.3's models. For each corner,
in a session of its own, it extracts the layout and times it flat as the
sign-off does (``flow/port_timing.tcl``), and writes a table beside the model
(``pme_ports_slow.tsv``, ``pme_ports_fast.tsv``) with each port group's worst
slack and each clock's mean arrival and reference register arrivals. It
writes the model twice, with and without the derates, and
``flow/timing_model.py`` takes the check arcs from the first and every delay
arc from the second, since a parent's cell derate scales delay arcs and never
reaches a setup or hold arc. The block's OCV is therefore in the check arcs
once, and the parent's derates add it to the delay arcs. No arc is moved by a
margin: every arc is the block's own delay or check, so a parent that times a
real path through the model gets the block's part of it. Each file names the
writer in its header. The frozen writer (``flow/views.tcl``) stays as it is,
so releases 1.1 and 1.2 rebuild their committed views exactly, and their
models keep the caution on the inputs in the integration notes.

Bounds. Read as above, no port group's setup slack at SS or hold slack at FF
may exceed the flat timing by more than 5 ps or fall more than 15 ps below
it, and none may be negative where the flat timing meets its budget.
``make spare-read-views`` holds release 1.3's models to these bounds against
their tables, and ``make metal-read-views`` release 1.4's (``make read-views``
reads release 1.1's folder, whose models have no table). On release 1.2's layout the new writer's models read every port group
within 5.0 ps below and 1.4 ps above the flat sign-off timing, and
``ahb_haddr[7]``, the hold arc with the least flat slack, reads 10.87 ps
against 11.10 ps (run r20). Only each group's worst port is compared, so a
port that is not the worst of its group could read better than its own flat
slack without a failure. The other check of each model (hold through the
slow model, setup through the fast one) is not bounded.

Sign-off of release 1.3
-----------------------

Release 1.3 has its own configuration in ``signoff/`` with the same locked
limits. It names release 1.2's patched copy as the design and release 1.2's
synthesis as the synthesized netlist. Its ``[frozen]`` table starts from
release 1.2's final layout and keeps ports, pins, pin order, outline,
placement, clock tree and netlist, with the spares and their tie nets as the
one exception (``spare_*``). Its goals are 512 cells added, exactly the plan,
no start cell moved, removed or resized, at most twice the estimate of nets
rerouted, and release 1.1's bound of 70,000 placed cells.

A net counts as rerouted as the sign-off counts it, when its wires differ
from the start's. The 32 tie-low nets are new and routed. The 32 tie-high
nets have a driver only and no wires, and the sign-off does not count them
(release 1.2's estimate counted nets whose pins changed, the basis that its
ECO needed). The other
rerouted nets are neighbors whose wires the router moves to reach the new
pins, and their number depends on how crowded each site is, so the estimate
is taken from a trial of the stage (run r19) that placed and routed the same
groups: 186 nets rerouted, 32 tie-low nets and 154 neighbors. The goal is
twice that, 372.

Release 1.4 metal-only functional ECO
=====================================

Release 1.4 changes how a block of a ``PATTERN_OFF`` slice treats the
neighbor port. It is the block's first change after tape-out that keeps the
base layers. It starts from release 1.3's final database (commit 774b1d7,
signed off in runs r21 and r22), changes only metal and vias, and takes
release 1.3's spares where a new gate is needed. Only M1 to M7 and the vias
V1 to V6 between them may change. M8, M9, V7 and V8 carry only power and stay
as they are.

The change to the RTL, the reference model, the testbench and the cases is a
second patch set in ``eco/`` (``metal_rtl.patch``, ``metal_model.patch``,
``metal_bench.patch`` and ``metal_cases.patch``). ``make metal-src`` applies
it after release 1.2's locked set, to a copy of its own in
``build/pme_metal/src``, so release 1.2's set and its copy stay as they are.
``make metal-layout`` runs the stage (``flow/metal_eco.tcl``) on release 1.3's
``6_final.odb`` in ``build/pme_metal`` and writes ``10_metal.odb``, from which
the flow's own rules make the final database, the GDS, the views (with release
1.3's corrected model writer) and the picture. ``make signoff`` runs release
1.4's sign-off after release 1.3's (``make signoff-metal``).

Neighbor checks under PATTERN_OFF
---------------------------------

In releases 1.2 and 1.3 a block of a ``PATTERN_OFF`` slice never takes the
neighbor's cost into account, yet it still checks the neighbor port. With no
``nbr_valid`` in its window it raises NBR_MISSING, and a second ``nbr_valid``
in its window raises NBR_EXTRA. Software that turns pattern mode off for a
slice may also stop the neighbor paths' costs for it, or leave them out of
step, and then every block of the slice sets NBR_MISSING. Software has to
clear the bit after each such slice, and until it does, the bit hides a real
fault in the next slice.

In release 1.4 a block whose slice has ``PATTERN_OFF`` set does not check its
own window. It never raises NBR_MISSING, and an ``nbr_valid`` in its window
(sampled at its edges 1 to 6) never raises NBR_EXTRA. An ``nbr_valid`` outside
every window belongs to no block and raises NBR_EXTRA as before, whatever the
setting, because it shows a neighbor that is out of step. The port still
registers and captures ``nbr_valid`` and ``nbr_cost``, the window is the same,
and the block still gets ``mode_pattern`` 0 and no push. Blocks of slices with
``PATTERN_OFF`` clear behave exactly as in release 1.3. The interface
description gives the outcomes (*pme interface*, Neighbor cost and mode and
When requests meet).

In the decision unit (``pme_decision.v``) the two error registers become:

.. code-block:: verilog

   err_nbr_extra   <= nbr_valid_port & ~take & ~(window & pattern_off);
   err_nbr_missing <= decide_stage[11] & ~limit_captured;

``limit_captured`` is release 1.2's kept net, ``captured | pattern_off``, and
``pattern_off`` is the block's ``blk_pattern_off``. The rule is exact because
of when that flip-flop loads. It loads at edge -2 of a block, and the next
block's value loads at this block's edge 14 at the earliest, since blocks
issue at least 16 cycles apart. It therefore holds the block's own setting
through the window and at edge 12, where ``err_nbr_missing`` loads. Both
terms mask it everywhere else, ``window`` outside the window and
``decide_stage[11]`` outside the cycle before edge 12, so neither its value
across a slice boundary nor its value after a core reset alone can reach
ERRORS. The flip-flop has no reset and is unknown from power-up until the
first block loads it, and a stray ``nbr_valid`` before that block still gives
a known NBR_EXTRA.

A rule that also judged the costs between the windows by the setting would
read ``blk_pattern_off`` where it may belong to the next slice or the last
one. It would change blocks of ``PATTERN_OFF`` = 0 slices at a slice boundary
(a late cost at the last block's edge 14 or 15, or an early one before the
first block's window), keep a stale value after ``rst_n`` alone, and make
ERRORS unknown from power-up on a stray ``nbr_valid`` before the first block.

Metal-only patch
----------------

Release 1.2's method (``flow/eco_patch.py``, see *Release 1.2 ECO*) does not
serve here. It cuts cones at nets that read new registers, copies the new
synthesis' gates and removes start gates left without loads. This change adds
no register, so that method would copy gates of kinds that are not among the
spares and sweep start gates away, and a metal-only change can do neither.

``flow/metal_patch.py`` compares the syntheses of release 1.2's and release
1.4's patched copies. Exactly two registers change their next state,
``u_coder.u_decision.err_nbr_missing`` and ``err_nbr_extra``. Each is cut at
its D net in release 1.3's final netlist, and its new D is built from that
net and nets that already exist. The patch first tries to move one input pin
of the D gate onto an existing net, and otherwise uses one or two spare gates
(``and2``, ``or2``, ``nand2`` or ``nor2``) that take the old D net and
existing nets. Candidate nets come from simulating the netlists on random
values in functional mode, among nets whose whole fan-in lies on the sources
of the new next state. A net that only scan inputs read is not used, because
it is there for a chain's hold repair. The nearest candidate is tried first,
and a SAT solver proves each substitution equal to the patched synthesis
before it is used. The whole patched netlist is then simulated again (8,295
endpoints, of which only the two changed) and both registers are proved
again. Nothing is swept and no gate is removed.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - register
     - new D
     - change
   * - ``err_nbr_missing``
     - ``decide_stage[11] & ~captured & ~pattern_off``, 0 in reset
     - Pin B of its D gate (``_070520_``, an AND3 of decide stage 11,
       ``~captured`` and ``~reset``) moves from ``net50941`` (``~captured``)
       to ``eco_net_10``, 60.5 um away. That net is the output of release
       1.2's AND2 that already computes ``~captured & ~pattern_off``, the
       complement of ``limit_captured``.
   * - ``err_nbr_extra``
     - old D ``& (~window | ~pattern_off)``
     - The old D net ``_016761_`` feeds ``spare_g19_and2_1``, whose other
       input is ``spare_g19_or2_1``, the OR of ``_017529_`` (``~window``, a
       NOR of the window stages 1 to 6) and ``eco_net_1`` (the QN of
       ``blk_pattern_off``). The AND2 drives the register's D.

So the change moves one pin, uses two spares and adds two nets,
``metal_net_1`` (the OR2's output) and ``metal_net_2`` (the AND2's output).
Both spares are RVT gates of group g19 (``AND2x2`` and ``OR2x2``), whose grid
point is at (290.9, 13.0) um, about 21 um from the register.

The stage works on release 1.3's ``6_final.odb`` as follows:

#. It times the start layout on release 1.3's extraction.
#. It starts incremental global routing and moves the pin.
#. For each spare it clears dont_touch, cuts the inputs from the group's tie
   net (``spare_g19_low``), wires the inputs, the output and the load, and
   sets dont_touch again.
#. It destroys the wires of every net whose pins changed, eight in all
   (``_016761_``, ``_017529_``, ``eco_net_1``, ``eco_net_10``,
   ``net50941``, ``spare_g19_low``, ``metal_net_1`` and ``metal_net_2``),
   and fails if any other net changed.
#. It ends incremental global routing and routes in detail between M2 and
   M7, with M1 for pin access only, as everywhere in the block. Fill and taps are not touched, and the stage fails if any
   start cell (fill and taps included) changed master, place, orientation or
   status, or if a cell was added or removed.
#. It extracts and times the layout again, and fails if a changed register
   misses hold at the fast corner (a spare ``buf`` would be the delay for
   such a miss).
#. It writes the list of used spares (``10_metal_spares.txt``) and its
   report.

The floorplan check, the chain-order writer and the reading of the
constraints treat only the spare flip-flops apart. This change uses none of
them, so those scripts stay as they are, and the scan chain order is release
1.3's. The way a spare
flip-flop is wired in (its clock from a leaf chosen by its clock gate, its
chain link in metal and a new chain order, see *Spare cells*) is therefore
still shown by no run.

A trial of the stage (run r23), on the stage's own extraction, gave:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - path
     - check
     - before (ps)
     - after (ps)
   * - into ``err_nbr_extra`` D
     - setup SS
     - 528.5
     - 485.6
   * - into ``err_nbr_extra`` D
     - hold FF
     - 59.1
     - 27.4
   * - through ``eco_net_1``
     - setup SS
     - 81.4
     - 48.5
   * - through ``eco_net_1``
     - hold FF
     - 35.4
     - 27.4
   * - through ``eco_net_10``
     - setup SS
     - 281.0
     - 189.9
   * - worst ``clk`` path
     - setup SS
     - 17.1
     - 17.1
   * - worst ``clk`` path
     - hold FF
     - 8.2
     - 8.2

No hold buffer was needed. The eight nets took 49 um of M2, 26 um of M3,
81 um of M4, 30 um of M5, 182 um of M6 and 6 um of M7 in that trial.

Sign-off of release 1.4
-----------------------

Release 1.4 has its own configuration in ``signoff/`` with the same locked
limits. It names release 1.4's patched copy as the design and its synthesis
as the synthesized netlist. Its ``[frozen]`` table starts from release 1.3's
final layout and keeps the base layers, ports, pins, pin order, outline,
placement, clock tree and netlist. ``base_layers`` holds every cell's master,
place and orientation, fill and taps included, so a change of threshold
flavor would fail it even at the same size, and the netlist check holds every
other cell's master and connections. The exception holds exactly the cells that
the netlist comparison names for the change, with its reason: the D gate
``_070520_``, the register ``err_nbr_extra`` (its D pin moves to the new
AND2), ``spare_g19_and2_1`` and ``spare_g19_or2_1``. The comparison names
cells, not nets, so the two new nets need no entry of their own. The table's
layers are M8, M9, V7 and V8, the ones that must not change. Listing M1 to M7
there would fail on every moved wire and leave M8 and M9 unchecked. The goals
are no cell added, removed, moved or resized, at most twice the estimate of
nets rerouted below, and release 1.1's bound of 70,000 placed cells. The
hand-off views are in ``views/release-1.4``, and their pins and pin orders
must equal release 1.3's. ``make metal-report`` runs the spare report with
the stage's list of used spares.

A net counts as rerouted as the sign-off counts it, when its wires differ
from the start's. The estimate counts the eight nets whose pins change, two of
them new, and the neighbors' wires that the router moves. The stage destroys
each touched net's wires whole, so a neighbor can move anywhere along those
eight routes (374 um of wire in trial run r23), not only near the moved pin
and the spares. In r23 the router moved one neighbor, a branch of the
``scan_en`` tree (``net39502``) beside the far load of ``_017529_``, about 70 um
from group g19. The estimate is therefore 9 nets, and the goal is twice that,
18.

Release 2.0: the 1.2 GHz grade
==============================

Release 2.0 is a second speed grade of the block. It runs ``clk`` at 833 ps
(1.2 GHz) instead of 943 ps, and at every port it does what release 1.4
does, in the same cycle. A parent can put it where release 1.4 stands without
touching its floorplan or its routes. Release 1.4 (commit 592ba58) stays the
hand-off of the 1.06 GHz grade in ``views/release-1.4``, and the 1.2 GHz
grade's hand-off is ``views/release-2.0``.

The grade is not an ECO. Release 1.4's netlist was synthesized for 943 ps,
and its worst ``clk`` path has 25.6 ps of setup slack there (run r24), so the
same netlist would miss 833 ps by about 84 ps, far more than a change in metal
can recover. The grade therefore runs release 1.1's whole flow again from
synthesis, on a copy of release 1.4's sources in ``build/pme_1200`` with its
own constraints, release 1.1's die and release 1.4's pins. Its make rules are
in ``grade/grade.mk`` (``make grade-src``, ``grade-synth``, ``grade-place``,
``grade-final`` and ``grade-layout``).

Why 1.2 GHz
-----------

A second product drives the same two panels at 144 Hz. A panel then needs
3840 x 3840 x 144 = 2.12 Gpixel/s, and each of its two lanes
1.062 Gpixel/s, which is more than the 1.06 GHz grade takes at one pixel per
clock. We assume that the composition pipe's timing at 144 Hz uses reduced
blanking of about 8%, so a lane must sustain about 1.062 x 1.08 = 1.15 GHz.
That figure rests on the assumption and must be checked against the pipe's
timing once it is known. The grade runs at 1.2 GHz, which leaves about 4% for
stalls. Worked the same way, the 1.06 GHz grade at 120 Hz needs 0.885 x 1.08
= 0.956 GHz and leaves about 11%.

Keeping one pixel per clock and raising the clock keeps the ports, the cycle
table and every neighbor's protocol as they are. One block every 16 cycles is
75 Mblock/s at 1.2 GHz, against 1.147 G / 16 = 71.7 Mblock/s while a line is
active at 144 Hz.

Targets and their derivation
----------------------------

The grade closes at the same corner as the 1.06 GHz grade, SS at 0.63 V and
100 C. The kit has no faster voltage corner, so the shorter period must be
won by the design and the layout alone. The grade's limits are locked in a
file of their own beside release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - item
     - 1.06 GHz grade
     - 1.2 GHz grade
     - reason
   * - ``clk`` period
     - 943 ps
     - 833 ps
     - A lane's rate at 144 Hz (see *Why 1.2 GHz*).
   * - ``hclk`` period
     - 2.5 ns
     - 2.5 ns
     - The fabric and its clock do not change.
   * - scan shift, every clock
     - 10 ns
     - 10 ns
     - The tester does not change.
   * - setup and hold uncertainty
     - 30 ps, 8 ps
     - 30 ps, 8 ps
     - Jitter and margin do not shrink with the period.
   * - maximum delays of one ``clk`` period
     - 943 ps
     - 833 ps
     - They follow the period.

The neighbors of the block run on the same faster clock, so each ``clk`` port
budget is release 1.1's scaled by 833/943 and rounded up to the next 5 ps.
Rounding up gives the odd picoseconds to the neighbor. The time left inside
is the period less the budget and the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - interface
     - 1.06 GHz grade (ps)
     - scaled (ps)
     - 1.2 GHz grade (ps)
     - left inside (ps)
   * - ``pix_`` in and out
     - 425
     - 375.4
     - 380
     - 423
   * - ``blk_`` out
     - 470
     - 415.2
     - 420
     - 383
   * - ``nbr_`` in
     - 520
     - 459.3
     - 460
     - 343
   * - ``mode_`` out
     - 380
     - 335.7
     - 340
     - 463
   * - ``fifo_`` in (``fifo_ready``) and out
     - 380
     - 335.7
     - 340
     - 463
   * - ``ahb_`` and ``hresetn`` in and out
     - 1,250
     - not scaled
     - 1,250
     - 1,220

``nbr_cost`` still has the least time inside, 343 ps against 393 ps in the
1.06 GHz grade, and it is still registered at its pin.

The maximum delays of one ``clk`` period bound the data paths of both
crossings, ``rst_n`` into the synchronizer and on to the four handshake
outputs, and the scan ports in functional mode. Their reasons are release
1.1's and still hold with the shorter bound. The grade's constraints (``constraints/pme_1200_func.sdc`` and
``pme_1200_shift.sdc``) are release 1.1's files in structure, with the same
clocks, modes, exceptions and reasons, and differ from them only in the
period, the port budgets and these bounds. Release 1.1's files read as
before.

The line-store read loses the whole 110 ps of the shorter period, since the
macro access and the capture setup do not scale (see *Line-store read
timing*).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - ps
     - left (ps)
   * - period
     -
     - 833
   * - setup uncertainty
     - 30
     - 803
   * - macro access, 218 ps with the 10% derate (estimate)
     - 240
     - 563
   * - setup of the capture flip-flop at SS (about)
     - 25
     - 538

About 540 ps is left for the buffer select and the wire, against about 650 ps
in the 1.06 GHz grade. The macro row does not move, so the wire to the
farthest pair is still up to about 300 um with repeaters.

SRAM power grows with the access rate, which is the clock rate at one pixel
per clock. For IR drop the memory release's estimates therefore become
1.2 x 943/833 = 1.36 mW per ``fakeram_256x64`` and 1.8 x 943/833 = 2.04 mW
per ``fakeram7_64x256``, with every macro taken as active. These are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - macros
     - power (mW)
     - current at 0.63 V (mA)
     - per macro (mA)
   * - 16 x ``fakeram_256x64``
     - 21.8
     - 34.5
     - 2.16
   * - 2 x ``fakeram7_64x256``
     - 4.1
     - 6.5
     - 3.24
   * - all macros
     - 25.8
     - 41.0
     -

For the macros alone the grid must now keep the effective resistance from the
M9 pins below 12.6 mV / 41.0 mA = 0.31 ohm on each rail, against 0.35 ohm.
The grid is release 1.1's, because its straps on M8 and M9 must stay where a
parent connects to them (see *Drop-in*), so the higher current must fit
within the same 2% on the same grid. Release 1.4 measured 0.44% and 0.43% on
the two rails (run r24), and the grade 0.54% and 0.51% (run r30).

The starting utilization is measured, not set, because the core is release
1.1's, and the requirements' 52% sets a derived outline, which a drop-in
cannot have. The floorplan reports it from the grade's synthesis. On the
41,878.8 um2 core, 56%
holds 23,452 um2, of which 9,104 um2 may be standard cells, against
7,428.9 um2 (52.0%) in release 1.1's synthesis. The grade's synthesis gives
7,619.3 um2 of standard cells, a starting utilization of 52.5% (run r28), and
release 1.4's RTL synthesized at 833 ps gave 7,730.0 um2 and 52.7% (trial
r27). The grade's floorplan check holds the die to release 1.1's and fails
on a starting utilization above 56%. A grade that needed more would have to
give the reason and the congestion map, and change the check with them.

Every other target is release 1.4's: 18 macros and no
``fakeram_256x128``, signals on M1 to M7, a static IR drop of 2% per rail,
SLVT at most 32% of cells, one block every 16 cycles, at most 3 cycles from
the read to the block bus and 14 from the block bus to the history commit,
full scan and clock gating, and release 1.1's die of 459.702 x 93.690 um
(goal 42,500 to 43,500 um2). The cell ceiling is 96,000, twice the
requirements' estimate, with ``HISTORY_DEPTH`` at 16. The grade's
configuration holds placed cells to that ceiling alone, where releases 1.1 to
1.4 also had a goal of 70,000.

Drop-in
-------

A parent swaps the grades without a change of its own, so everything that it
reads from the block or connects to stays as in release 1.4. The flow is
release 1.1's with a few variables whose defaults give release 1.1's
behaviour, so releases 1.1 to 1.4 build as before.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - kept as release 1.4
     - how the grade holds it
     - sign-off
   * - ports
     - The grade's patch set keeps release 1.4's port list.
     - ``ports``
   * - pin shapes and places
     - ``PIN_TABLE`` names ``grade/pins.tsv``, which gives the layer and
       shape of every signal pin. ``make grade-pin-table`` generates it from
       release 1.4's final layout and it is committed with its generator.
     - ``pins``
   * - pin order on each edge
     - Follows from the pins (``doc/pins``).
     - ``pin_order``
   * - outline, die and core
     - ``FLOORPLAN_DIE`` gives the die, 459.702 x 93.690 um. The core is the
       die less the 1.08 um margins, 8,473 sites by 339 rows.
     - ``outline``
   * - supply straps on M8 and M9
     - ``flow/pdn.tcl`` is unchanged. On the same core its straps (1.6 um
       wide, 21.6 um pitch, 5.4 um offset) and the V8 vias between them fall
       where release 1.4 has them.
     - layers M8, M9 and V8
   * - function at every port
     - The grade's patch set keeps every port's value at every edge (see
       below).
     - the testbench at 0.833 ns

The floorplan fails when the given die is not a whole number of sites and
rows inside the margins, or when the macro row is wider than its core. It
also fails on a pin table with an unparsed line, a name that is not a port or
an unknown layer, or with a pin count other than the block's 864 signal
ports. The macro row stays as release 1.1 placed it, because the floorplan
places it from the core, which is release 1.1's.

The other variables serve the grade's own flow:

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - variable
     - grade's value
     - effect
   * - ``LATE_REPAIR_OPTIONS``
     - failing paths alone
     - Options of the setup repairs from the clock tree on. Empty, a repair
       sizes every cell together, on paths that met as well. In the grade's
       first full layout that took SLVT to 33.6% after the tree, which stops
       the stage (run r28). The grade's repairs change the cells of failing
       paths only, through the router's option for it (``tools/tools.mk``),
       so SLVT goes where it is needed.
   * - ``SPARE_ROUTED``, ``SPARE_STAGE``
     - ``0``, ``3_3_spare``
     - Release 1.3's spare stage on the placed database, saved as
       ``3_3_spare``, with no routing or fill, with the tie nets kept from
       repair and every spare fixed where the grid puts it.
   * - ``CTS_START``
     - ``3_3_spare``
     - The database that the clock tree is built on.
   * - ``UNCLOCKED_SPARES``
     - ``spare_g*_sdfh_*/CLK``
     - The stage checks accept exactly these clock pins, tied low, as
       unclocked. Anything else unclocked still fails them.

The grade's RTL is release 1.4's with a third patch set, ``grade/rtl.patch``,
which ``make grade-src`` applies to the copy after release 1.2's and release
1.4's sets. It changes the RTL only. In functional mode, given the same
inputs at the same ``clk`` and ``hclk`` edges, each port shows exactly what
it shows in release 1.4 at the same edge, AHB-Lite reads included. This holds
per clock: with ``hclk`` still at 2.5 ns, a status read a fixed time after a
start sees more blocks in the grade. The scan chains and their order are the
grade's own. The interface
description, the reference model, the testbench and every case of release
1.4 stand unchanged, and the grade must pass them with ``clk`` at 0.833 ns. A
lockstep testbench runs release 1.4's RTL and the grade's side by side on the
same stimulus and compares every output at every edge. A change that moves a
port by a cycle fails there even where no case would see it.

Release 1.3's spare plan (32 groups of 16 cells, see *Spare cells*) is
designed into the grade. The spares go in at placement, after the scan
chains are stitched, so they join no chain. Their grid is found by release
1.3's rule from the macro rows of the grade's own placed database, which hold
release 1.1's macro places, so it is release 1.3's grid of 32 groups.

Trial at 833 ps
---------------

Release 1.4's RTL, unchanged, went through the grade's whole flow with the
grade's constraints (run r27, no spares). Synthesis at 833 ps gave 58,646
cells and 7,730.0 um2 with 28.7% SLVT, against 55,762 cells, 7,453.0 um2 and
19.3% at 943 ps. The layout met 833 ps in the sign-off's timing, with little
to spare:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - class
     - slack (ps)
     - worst path at SS
   * - shared stage, pair select
     - +6.4
     - ``pal_colors`` through the pair select into ``u_matcher.distance``
   * - palette
     - +13.0
     - the palette input register into ``level_sum``
   * - shared stage, edge 9
     - +16.1
     - ``blk_pixels`` and ``pal_index`` into ``u_cost.distortion``
   * - decision
     - +39.1
     - ``weighted_sum`` into ``win``
   * - port, FIFO input
     - +53.5
     - ``fifo_ready`` into the FIFO level
   * - reset bound
     - +65.5
     - ``rst_n`` to ``pix_ready``
   * - line-store read
     - +153.9
     - the buffer select into ``blk_pixels`` (the macros' read data itself
       +428.9)
   * - hold at FF
     - +7.3
     - scan links in the line store

The matcher's worst paths were already 16 to 25 SLVT cells of 24 to 27, so a
threshold swap had little left to give there. The plan had expected the FIFO
port to fail at its scaled budget, but the grade's synthesis maps that cone
for 833 ps and leaves it 53.5 ps. The FIFO control therefore stays as it is.
On global routes, before repair, the trial missed by 23.2 ps in the palette,
and a full repair there took SLVT to 35.0%.

Timing changes
--------------

The grade's patch set changes where the trial's thinnest paths are, and
nothing at the ports:

* The palette loads a copy of its colors for the matcher (``match_colors``),
  with the same next state at the same edge 3. ``pal_colors`` keeps the
  cost unit and the rest, and the matcher's copy is placed beside the
  matcher's subtractors.
* The palette loads a copy of its indices for the cost unit's edge-9 select
  (``select_index``) the same way.
* The coder loads four copies of ``stage[4]`` (``pair_select_q``) from
  ``stage[3]``, with the same reset as ``stage_q``, and each selects a quarter
  of the matcher's 60 pair-select muxes.

No unit is unshared and no edge is freed, so the matcher keeps its
distances at edges 4 and 5 and the cycle table is release 1.4's. The clock
tree is built for zero skew as in release 1.1, and no useful skew is used, so
the mean arrival that every port budget counts from is not moved on purpose. The copies
load at the edges of the registers that they copy:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - register
     - loads at
     - read at
   * - ``match_colors``
     - edge 3
     - edges 4 and 5, the matcher's distances
   * - ``select_index``
     - edge 3
     - edge 9, the pixel distortion
   * - ``pair_select_q``
     - every edge (``stage[3]``)
     - edges 4 and 5, as ``stage[4]`` was
   * - ``blk_valid``, ``blk_data``, ``blk_first``
     - edge 0
     - unchanged
   * - ``nbr_valid`` window
     - edges 1 to 6
     - unchanged
   * - ``mode_valid``, FIFO push
     - edge 13
     - unchanged

The patch set adds 156 registers (45.6 um2 before the scan swap), and the
grade's synthesis came out 110.7 um2 smaller than the trial's, at 7,619.3 um2
with 25.9% SLVT, because the split loads let synthesis meet the period with
smaller cells. After it the palette's own stage is the limit (run r28):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - class
     - trial r27 (ps)
     - grade, r28 (ps)
   * - shared stage, pair select
     - +6.4
     - +21.7
   * - palette
     - +13.0
     - +13.9
   * - shared stage, edge 9
     - +16.1
     - +18.9
   * - port, FIFO input
     - +53.5
     - +74.4
   * - hold at FF
     - +7.3
     - +7.3

The closing layout (run r30) fixes the spares where the grid puts them, and
the layout around them comes out a little different. There the pair select
is the limit again, at +6.0 ps, with the palette at +11.0 ps, the edge-9
distortion at +17.0 ps and hold at FF at +6.7 ps. The margins are a few
picoseconds either way between layouts of the same RTL, as in release 1.1.

Area and power
--------------

The grade is about 3% larger than release 1.4 and draws 13% more power on the
workload, at 13% more clock rate. The spare cells are in both counts.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.4 (r24)
     - release 2.0 (r30)
   * - synthesized cells, area
     - 55,762, 7,453.0 um2
     - 57,019, 7,619.3 um2
   * - placed cells
     - 64,345
     - 67,381
   * - cell area
     - 8,764 um2
     - 9,055.1 um2
   * - SLVT share, final layout
     - 22.1%
     - 27.1%
   * - workload power at TT (sign-off)
     - 33.96 mW at 943 ps
     - 38.34 mW at 833 ps
   * - static IR drop, VDD and VSS
     - 0.44% and 0.43%
     - 0.54% and 0.51%

Per clock cycle the workload takes the same energy in both grades, 32.0 pJ,
so the power follows the clock rate. Leakage at TT is 2.57 mW against
2.51 mW, in spite of the grade's larger SLVT share. The drop is from the sign-off's static analysis with every macro active at 1.36
and 2.04 mW, which are estimates.

Sign-off of release 2.0
-----------------------

Release 2.0 has its own configuration in ``signoff/`` with the grade's locked
limits. It names the grade's copy as the design and its synthesis as the
synthesized netlist, and judges the final layout in ``build/pme_1200``. The
testbench runs with ``clk`` at 0.833 ns. In shift mode the scan ports keep
release 1.1's tester timing and the functional ports keep their functional
budgets. The crossings and the unread AHB-Lite inputs are listed as in
release 1.4's configuration. Its goals are the throughput, the two
latencies and the die area given under *Targets and their derivation*, and
release 1.1's bound of at most 70,000 placed cells.

Its ``[frozen]`` table starts from release 1.4's final DEF and keeps ports,
pins, pin order and outline, with M8, M9 and V8 as its layers. Those layers
hold the straps and vias that a parent connects to. Unlike the ECOs' tables
it keeps no placement, clock tree or netlist, because below M8 the grade is a
layout of its own.

The closing run (r30) built all five configurations from a clean checkout
and gave SIGNOFF PASS for each, the grade with setup +6.0 ps at SS and hold
+6.7 ps at FF, and the release run on its build passed too (r31).

Release 3.0: a derivative with a wide-word line store
=====================================================

Release 3.0 (level ``pme-wide``) is release 1.4 with its line store in four
``fakeram7_256x256`` macros instead of sixteen ``fakeram_256x64``. Everything
else is release 1.4's. At every port it does what release 1.4 does, cycle for
cycle, and it has the same die, pins, pin orders, supply straps, clocks,
modes, corners and port budgets, so a parent can put it where release 1.4
stands. Release 1.4 (commit 592ba58) and release 2.0 stay as they are and
rebuild exactly.

Like the 1.2 GHz grade, the derivative runs the whole flow from synthesis on
a copy of release 1.4's sources in ``build/pme_wide``. Its own sources are in
``wide/``: the RTL patch set ``wide/rtl.patch``, which ``make wide-src``
applies after release 1.2's and release 1.4's sets, and the make rules in
``wide/wide.mk``. Its constraints are ``constraints/pme_wide_*.sdc``, its
floorplan ``flow/floorplan_wide.tcl``, its sign-off configuration
``signoff/pme_wide.toml`` with the locked limits
``signoff/pme_wide.limits.toml``, and its views go to ``views/release-3.0``.

Why a wide-word line store
--------------------------

Every release so far holds its lines in ``fakeram_256x64``, so the block
depends on that macro staying in the memory release. Release 1.0 was built
after the 256 x 128 macro was withdrawn and stopped depending on it, and the
derivative does the same for the 256 x 64. Its line macro is of the FIFO
macro's family (``fakeram7``), 33.25 x 84.0 um, with the same 218 ps access
and a typical-only Liberty like the others. The derivative's build removes
both ``fakeram_256x128`` and ``fakeram_256x64`` from its copy of the
platform, and the withdrawn-macro check looks for both names in its netlist,
DEF and GDS.

The derivative therefore departs on purpose from the memory organization of
the requirements, which hold the lines in sixteen 256 x 64 macros, 18 SRAM
macros in all. It has 4 + 2 = 6, so that the block no longer depends on the
256 x 64 macro. Release 1.4 remains the release that follows the
requirements' memory plan.

Targets and their derivation
----------------------------

The derivative is held to every target of release 1.4, in a locked file of
its own.

============================= ============================================ =========================
target                        value                                        from
============================= ============================================ =========================
``clk`` period                943 ps at SS, 0.63 V, 100 C                  release 1.4
``hclk``, scan shift          2.5 ns, and 10 ns on every clock             release 1.4
setup and hold uncertainty    30 ps and 8 ps                               release 1.4
port budgets                  *Port budgets*, from the mean clock arrival  release 1.4
static IR drop                2% per rail (12.6 mV)                        release 1.4, macros below
SLVT share                    at most 32% of cells                         release 1.4
signal layers                 M1 to M7, M8 and M9 for power only           release 1.4
throughput and latency        16 cycles a block, at most 3 cycles from     release 1.4, same
                              the read to the bus and 14 from the bus to   testbench
                              the commit
die                           459.702 x 93.690 um (goal 42,500 to          release 1.1, for the
                              43,500 um2)                                  drop-in
placed cells                  at most 96,000, goal at most 70,000          every release, and the
                                                                           goal of 1.1 to 2.0
============================= ============================================ =========================

The line macro's power is this specification's figure, not the memory
release's. A ``fakeram7_256x256`` read moves a whole row of 256 bits, which in
release 1.4 took four 256 x 64 banks together, so we take 4 x 1.2 = 4.8 mW
per active line macro. It is an estimate, and the IR check uses it as an
upper bound: the kit's Liberty charges a 256 x 256 access the same clock
energy as a 256 x 64 one (1.345 pJ), and the 64 x 256 FIFO macro, whose word
is as wide, is taken at 1.8 mW. Per unit of macro area the current is about
release 1.4's, 2.73 against 2.71 uA/um2, since the 256 x 256 (2,793.0 um2)
is about four times the 256 x 64 (702.24 um2).

=============================== ============ ================== ===============
macros, every one active        power (mW)   current at         per macro (mA)
                                             0.63 V (mA)
=============================== ============ ================== ===============
4 x ``fakeram7_256x256``        19.2         30.5               7.62
2 x ``fakeram7_64x256``         3.6          5.7                2.86
all macros                      22.8         36.2
=============================== ============ ================== ===============

The total is release 1.4's, so for the macros alone the grid must still keep
the effective resistance from the M9 pins below 0.35 ohm on each rail. Each
line macro draws four times the current of a 256 x 64, though, all of it
through the M5 and M6 straps over that macro. The sign-off's static analysis
with every macro active measures 0.63% on VDD (4.43 mV) and 0.69% on VSS
(4.81 mV) against the 2% limit (run r37), where release 1.4 has 0.44% and
0.43%.

The die is fixed, so the starting utilization is measured, as for the
1.2 GHz grade. The four line macros take 4 x 33.25 x 84.0 = 11,172.0 um2, and
with the FIFO pair the macros take 14,284.2 um2 (release 1.4: 14,348.0 um2).
The trial's synthesis gives 56,482 cells of 7,584.3 um2 (release 1.4: 55,762
and 7,453.0 um2, run r24), and the floorplan reports (7,584.3 + 14,284.2) /
41,878.8 = 52.2% (run r32). The floorplan check fails above 56%, as for the
grade. The trial placed 66,752 cells without spares (run r32). The closing
layout has 63,779 placed cells with its 736 spares (run r37), against 64,345
with 512 spares in release 1.4's final layout.

Line store of release 3.0
-------------------------

The line store holds four lines, two line pairs double buffered, in four
macros. Macro ``u_ram_l<line>_p<buffer>`` holds one line of one buffer, line
0 being the upper line of the pair and line 1 the lower. Pixel x of a line
(0 to 2047) is in row x[10:3], word bits [30 x[2:0] +: 30]. Bits 255 to 240
are written 0 and never read.

For example, pixel 1234 (binary 100 1101 0010) of the lower line of buffer 1
has x[10:3] = 154 and x[2:0] = 2. It is in ``u_ram_l1_p1``, row 154, bits
[89:60]. It belongs to block 154 of the pair, where it is pixel 10 and leaves
on ``blk_data[329:300]``. Release 1.4 kept it in bank 1 of the same line and
buffer, row 154, bits [29:0].

Block b of a pair is row b of both macros of its buffer, so one row address
reads the whole 8 x 2 block:

========================= ============================================= ==========================
macro, row b              word bits [239:0]                             ``blk_data``
========================= ============================================= ==========================
``u_ram_l0_p<buffer>``    pixels 8b to 8b + 7 of the upper line         [239:0], block pixels 0-7
``u_ram_l1_p<buffer>``    pixels 8b to 8b + 7 of the lower line         [479:240], pixels 8-15
========================= ============================================= ==========================

Where the cycle table has the eight macros of the pair being drained sample
one row address at edge -3, the derivative reads two, the buffer's upper and
lower line macros. The read path therefore keeps exactly one select, between
the two buffers, as in release 1.4. Reads and writes still go to different
buffers, so the single port never conflicts. Every macro input except the 16
tied write bits of each macro comes from a flip-flop in the line store, and
each macro has its own clock gate on its ``ce`` in the new wrapper
``pme_line_ram_wide``. Our simulation model
(``sim/fakeram7_256x256.v``) is single port and read first, holds its output
while ``ce`` is low, records each read for the read-to-bus figure, and stops
the simulation at a clock edge with ``ce`` low outside shift mode. The kit's
model ORs writes into memory and drives X at an edge with ``ce`` low, so the
sign-off configuration names ours.

Writing a row
-------------

The 256 x 256 has no write mask, so a row is written whole, once. The pixel
input keeps pixels 0 to 6 of a row in a 210-bit register (``row_pixels``,
pixel j in bits [30 j +: 30]). When pixel 7 is accepted, the write request
goes out with that pixel and the register
(``wr_valid = data_pixel & x[2:0] == 7``). The line store registers the
240-bit data, the row address, ``ce`` and ``we`` at the next edge, and the
macro writes at the edge after that. Release 1.4 did the same with its 64-bit
word of two pixels at every odd x. A macro is now written once every eight
pixels, as each bank was.

W is a multiple of 8 from 8 to 2048, so no row spans two lines or two
slices, and the last pixel of a line (x = W - 1) is pixel 7 of its row. The
derivative writes a line's last row in the cycle in which release 1.4 wrote
that line's last bank-3 word, for every W. Both writes are started by the
same accepted pixel, so a stall moves both alike. In the table the pair's
last pixel (W - 1 of the lower line) is taken at the port at edge n, after
pixels in every cycle, and buffer b is the one being filled.

====== ================ =================================== ===================================
edge   port takes       release 1.4                         release 3.0
====== ================ =================================== ===================================
n - 6  W - 7            even pixel <= W - 8                 ``row_pixels`` slot 0 <= W - 8
n - 5  W - 6            bank 0 word (W - 8, W - 7)          slot 1 <= W - 7
                        registered
n - 4  W - 5            bank 0 written, even <= W - 6       slot 2 <= W - 6
n - 3  W - 4            bank 1 word registered              slot 3 <= W - 5
n - 2  W - 3            bank 1 written, even <= W - 4       slot 4 <= W - 4
n - 1  W - 2            bank 2 word registered              slot 5 <= W - 3
n      W - 1            bank 2 written, even <= W - 2       slot 6 <= W - 2
n + 1  pixel 0 of the   bank 3 word (W - 2, W - 1)          whole row (slots 0 to 6 and
       next pair        registered, pair b full             W - 1) registered, pair b full
n + 2  next pixel       bank 3 written, earliest issue of   ``u_ram_l1_p<b>`` written, the same
                        block 0 (its edge -4)               issue
n + 3                   earliest read of pair b (edge -3)   the same read
====== ================ =================================== ===================================

The pair-full flag comes from the pair's end, the acceptance of its last
pixel, and not from the write, so it rises at edge n + 1 in both. So do
``pix_ready`` and everything that the block former does after it, and no
port moves. At W = 8 the only row of the lower line is also the first one
read, at edge n + 3 at the earliest, one edge after it is written.

A stall inside a row only delays the next pixel. ``x`` and the row register
hold, and the write goes out when pixel 7 comes, as release 1.4's even pixel
held through a stall.

A core reset drops a partly assembled row, as release 1.4 dropped a held even
pixel. The row register has no reset. ``x`` returns to 0, the writer waits
for a ``pix_sos`` pixel, and the next slice starts at pixel 0 of buffer 0, so
slots 0 to 6 are all written again before the next write sends them. The
pair that was being filled was never marked full, and none of its rows is
read.

The write side has 344 more flip-flops than release 1.4 (the row register's
210 bits against 30, the write data register's 240 bits against 64, and four
macro enables against sixteen). The read side keeps its 480 selects.

Drop-in
-------

=================================== ==========================================================
kept as release 1.4                 how
=================================== ==========================================================
ports, pins, pin orders, outline    The patch set keeps the port list. ``FLOORPLAN_DIE`` gives
                                    the die, and every signal pin comes from
                                    ``grade/pins.tsv``, release 1.4's pins.
supply straps on M8 and M9, V8      ``flow/pdn.tcl`` is unchanged on the same core, and its
                                    macro rule matches ``fakeram.*``.
function at every port              The patch set changes only the line store, its macro
                                    wrapper and the pixel input's write side. The coding
                                    datapath, the block former's issue rule, the FIFO and the
                                    register file are release 1.4's.
clocks, modes, corners, budgets     Release 1.1's constraints with one change (see
                                    *Constraints of release 3.0*).
=================================== ==========================================================

What differs lies below M8 and inside the models: the macros and their
places, the obstructions of the LEF abstract, the internals of the Liberty
models (the paths behind the ports, the clock tree and its insertion
delay), the scan chains and the cell count.

Release 1.4's reference model, testbench and every case must pass unchanged
on the derivative at 0.943 ns. The lockstep testbench of release 2.0 runs
release 1.4's RTL against the derivative's and compares every output at every
edge (``make wide-lockstep``). It also compares the line store's accesses
with release 1.4's at every ``clk`` edge. Each macro must read in the cycle
in which release 1.4 reads that line's banks, at the same row, and write in
the cycle of release 1.4's bank-3 word, at the same row, with that word's two
pixels in bits [239:180] and the 16 spare bits at 0. Its self-test (``make
wide-lockstep-selftest``) fails on a derivative whose pair-full flag is one
cycle late (``tests/cases/wide/pair_full_late.patch``) and on one whose reads
of buffer 0 also write the row they read
(``tests/cases/wide/read_writes.patch``), which no port shows. The
derivative's own hazard is a row at W = 8 that is read one edge after it is
written, and the self-test also fails on a derivative that hands every row
to the line store one cycle late (``tests/cases/wide/row_write_late.patch``),
at the first row written.

A case folder of the derivative's own (``tests/cases/wide``) reaches what
only the derivative has: W = 8 (one row a line), W = 2048 (row 255), pixel
stalls inside a row, a core reset in the middle of a row with pixels from the
first cycle after it, and slices of different widths back to back. The
results of the lockstep and of these cases are in the closing run's record
(r37).

Floorplan of release 3.0
------------------------

The north row is, west to east, a band for the ``hclk`` logic, the upper
pair, the lower pair, a full-height logic region and the FIFO pair at its
release 1.1 place. ``flow/floorplan_wide.tcl`` finds the macros by query and
places them from the pins and the channel widths. The figures are from the
trial's floorplan report (run r32).

============== ========== ========== ========== ===================================================
region         from x     to x       width      holds
               (um)       (um)       (um)
============== ========== ========== ========== ===================================================
west band      1.08       32.94      31.86      AHB-Lite slave, register file, synchronizers
upper pair     34.94      137.58     102.64     ``u_ram_l0_p0`` (FN), channel 68.19 to 104.33,
                                                ``u_ram_l0_p1`` (N)
lower pair     139.59     242.18     102.59     ``u_ram_l1_p0`` (FN), channel 172.84 to 208.93,
                                                ``u_ram_l1_p1`` (N)
logic region   244.18     360.02     115.84     palette input register, palette, matcher,
                                                history, cost, decision
FIFO pair      362.02     458.62     96.60      channel 395.27 to 425.36, FIFO control and
                                                output buffer in the band below
============== ========== ========== ========== ===================================================

The pin edges of each pair face its channel. A line macro uses 491 pins (240
read, 240 write, 8 address, clock, ``ce`` and ``we``). Its 16 unused write
bits are tied low by tie cells and its 16 unused read bits are left open, and
neither needs the channel, so a pair has 982 used pins. Channels run on M3 and M5, 48.6 vertical tracks per um, and the
line pairs take the FIFO pair's share of 0.56:

  982 / (48.6 x 0.56) = 36.08 um, or 36.13 um on whole sites

The FIFO pair's 818 used pins give 818 / (48.6 x 0.56) = 30.06 um the same
way, or 30.08 um on whole sites. As placed, the channels are 36.14 um (upper
pair) and 36.09 um (lower pair) wide. The lower pair's channel is centred on the 33 pixel pins at 190.88 um, so the
pixel wires drop straight into it, and the upper pair stands one halo west of
the lower pair.

Macros keep N or FN and sit flush with the core's north edge, with the 2 um
halo. Under the 84 um line macros that leaves a strip 5.51 um high (1.08 to
6.59 um), about 20 rows, and under the FIFO macros a band 42.71 um high. Soft
placement blockages keep global placement out of the two line channels above
the strip. Over the line macros only M5 to M7 are free, and M5 and M6 also
carry the straps down to the macros' M4 supply pins.

The floorplan drops row pieces shorter than the 25 um tap distance, so a
west band without rows would send the ``hclk`` logic into the strip or a
channel, away from its pins (review W3). For channels c um wide, the band is
190.88 - 1.5 c - 104.83 um wide, where 104.83 um is three macro widths, two
halos and the core margin. That is 31.86 um here, and it stays above the
27 um that the floorplan holds it to (``WIDE_WEST_BAND``) for channels up to
39.3 um. Every register on ``hclk`` (190 registers and clock gates) is held in the
band by a placement region (``flow/wide_hclk_region.tcl``), beside the AHB-Lite and scan pins on the
west edge (y from 2.3 to 47.4 um).

The busiest crossing is over the lower pair's east macro (208.93 to
242.18 um). The palette input register drives the palette in the logic
region, so the block's pixels of both lines cross it, and so do the bus bits
whose register stands east of their pins and the read bits whose select the
placer puts in the logic region. The tracks are M6 over the macro and M2 and
M4 in the strip under it, after the router's reduction (1,001 + 136 + 110 =
1,247). The global-route probe (``make wide-probe``) counts the nets whose
pins lie on both sides of x = 225.6 um on the placed layout.

=========================================================== ====== ====== =====
nets across x = 225.6 um                                    nets   tracks share
=========================================================== ====== ====== =====
estimate before the first route                             940    1,070  87%
first floorplan, channels open (run r32)                    1,479  1,247  119%
channels blocked, ``hclk`` band (run r33)                   1,230  1,247  99%
closing layout, placed (run r37)                            1,295  1,247  104%
=========================================================== ====== ====== =====

The count is above the estimate because the buffer select is not in the
channels. The blockages keep it out of them, and the placer puts it and part
of the palette input register at the west edge of the logic region, so the
read bits cross as well as the block's pixels. The router still closes it.
The closing layout's global route leaves 7.1% of the die above what detailed
routing can fill, up to 134%, with no gcell edge short of free tracks, and
detailed routing ends with 0 violations (run r37). The crowding lies over the
lower pair's east macro alone (figure below).

Two other arrangements were worse. Holding the buffer select and the other
line-store registers in the channels by a placement region (run r35) raised
the count to 3,816 nets, because the blockages held those registers out of
the channels as well, and they were packed into the strip. A split
arrangement, with the logic region between the pairs (run r34), makes the
coding datapath reach the FIFO across the lower pair.

``clk`` enters at x = 229.8 um, under ``u_ram_l1_p1``, so the clock tree's
root lies in this crossing too. Its routes cross the macro with the rest, and
the tree closes with a mean insertion of 226.8 ps at SS, a skew of 26.1 ps
and at most 40.0 ps of slew at a clock pin at TT, against the 60 ps limit
(run r37).

.. image:: images/pme_wide_congestion_grt.png

Spare cells of release 3.0
--------------------------

The derivative carries release 1.3's spare plan: groups of 16 cells, with
every logic cell within 30 um of a group. Distances here are Manhattan (x
plus y). Release 1.3's grid rule does not fit (review W2). It puts 30 groups
in the band under the line macros and one or two on the centre line of each
span above it. Under the 84 um line macros that band is the strip, only
5.5 um high, and the spans above it are the channels and the logic region,
so the rule leaves cells up to 77 um from a group. The derivative's rule, behind a variable whose default
is release 1.3's, puts a two-dimensional grid in each full-height region and
a column of groups at most 22 um apart in each line channel
(``SPARE_GRID`` = ``regions``). The stage splits the rows into rectangular
regions and gives each the fewest groups that keep every point within 26 um
of a grid point, which leaves 4 um for a group whose cells are centred off
its point (``SPARE_CENTRE_OFFSET``). On the closing layout that gives 46
groups in 10 regions:

============================== ===================== ========== ==================
region                         x (um)                groups     farthest point
                                                     (columns   from a grid
                                                     x rows)    point (um)
============================== ===================== ========== ==================
west band                      1.08 to 32.89         1 x 5      25.06
strip under ``u_ram_l0_p0``    32.89 to 70.20        1 x 1      21.36
upper channel                  70.20 to 102.28       1 x 5      25.19
strip under the next two       102.28 to 174.85      2 x 1      20.84
lower channel                  174.85 to 206.87      1 x 5      25.16
strip under ``u_ram_l1_p1``    206.87 to 244.19      1 x 1      21.36
logic region                   244.19 to 359.96      4 x 4      25.91
band under ``u_ram_0``         359.96 to 397.28      1 x 3      25.77
FIFO channel                   397.28 to 423.31      1 x 5      22.17
band under ``u_ram_1``         423.31 to 458.62      1 x 3      24.77
============================== ===================== ========== ==================

Each group is release 1.3's 16 cells, 736 cells (91.9 um2) in all, about
1.1% of the placed cells. The spare report on the final layout shows every
logic cell within 30 um of a group (run r37).

Timing of release 3.0
---------------------

The line-store read has release 1.4's budget (*Line-store read timing*):
943 ps less 30 ps of uncertainty, 240 ps of derated access and about 25 ps of
setup leaves about 650 ps for the buffer select and the wire. The farthest
read now runs from the upper pair's channel (about x = 86 um) to the palette
input register in the logic region (x from 244 to 360 um), 158 to 274 um
horizontally plus up to about 84 um vertically, so up to about 358 um,
against release 1.4's 300 um from its westmost pair. The coding datapath sits
in a region 115.84 um wide instead of a band along the whole core.

``blk_data`` keeps its pins from 1.9 to 337.4 um along the south edge. From
the bus register to the pin it has 943 - 470 - 30 = 443 ps, less the
flip-flop's clock-to-output. The palette input register drives both the
palette and the bus register, so its place decides the read and the bus
paths together. Nothing holds the bus register at its pins, and part of it
stands east of them.

The trial at 943 ps with the derivative's RTL, through placement with ideal
clocks (run r32), met setup on ``clk`` with +30.2 ps and no negative slack.
Its worst paths run from the palette into the cost unit and from the coder's
stages into the matcher. None is in the line-store read.

The closing layout (run r37) looks the same. No line-store read path is
among its ten worst setup paths, and every output meets its budget:

============================================ ============ ===========================================
path at SS                                   setup slack  worst path
                                             (ps)
============================================ ============ ===========================================
register to register                         +18.3        ``pal_index[19]`` to ``distortion[115]``,
                                                          in the coding datapath
from the palette input register              +21.2        ``blk_pixels[126]`` to ``level_sum[94]``
``blk_*`` outputs                            +96.95       ``blk_data[22]`` (release 1.4: +108.90)
all outputs                                  +87.3        ``rst_n`` to ``blk_valid``
============================================ ============ ===========================================

Constraints of release 3.0
--------------------------

``constraints/pme_wide_func.sdc`` and ``pme_wide_shift.sdc`` are release
1.1's files with one change. The 10% derate on the SRAMs' typical-only
delays names ``fakeram7_256x256`` in place of ``fakeram_256x64``, because a
derate on a cell that the design does not hold derates nothing. Every other
line, budget, exception and reason is release 1.1's.

Sign-off of release 3.0
-----------------------

``signoff/pme_wide.toml`` includes the derivative's locked limits, names its
copy as the design and its synthesis, and times the scan ports in shift mode
as release 1.1's configuration does. Its macro entry for the line store names
our model, and its goal is at most 70,000 placed cells. Its ``[frozen]``
table keeps ports, pins, pin order and outline, with M8, M9 and V8 as its
layers. Release 1.4's DEF names a macro that the derivative does not load,
so the check could not read it as a start (review W1), and the sign-off's
reader also refuses the router's own database of release 1.4 (schema
revision 0.139, where it reads up to 0.129). The start is therefore a
database that ``flow/start_db.tcl`` writes from release 1.4's final DEF with
release 1.4's own macros (``build/pme_metal/6_final_start.odb``), so it
carries their 256 x 64 masters.

``make signoff-wide`` runs the sign-off and then the project's own checks on
the derivative: the spare report, the floorplan and withdrawn-macro checks,
the SLVT share, the scan shift, the four-state reset simulation, the
lockstep, the pin orders against ``doc/pins/`` and the models against their
port tables (``make wide-read-views``).

Closing figures of release 3.0
------------------------------

The closing run (r37) built all six configurations from a clean checkout and
gave SIGNOFF PASS for each, and the release run on its build passed too
(r38). The derivative's figures, against release 1.4's closing run (r24):

=================================== ========================== ==========================
figure                              release 1.4 (r24)          release 3.0 (r37)
=================================== ========================== ==========================
setup at SS, ``func``               +25.6 ps                   +18.3 ps
hold at FF, ``func``                +8.0 ps                    +7.8 ps
setup at SS, ``shift``              +711.7 ps                  +360.3 ps
hold at FF, ``shift``               +8.0 ps                    +7.8 ps
placed cells (goal at most 70,000)  64,345, 512 of them spares 63,779, 736 of them spares
cell area                           8,764.5 um2                8,963.9 um2
routed wire                         739,653 um                 853,449 um
workload power at TT (sign-off)     33.96 mW                   30.62 mW
static IR drop, VDD and VSS         0.44% and 0.43%            0.63% (4.43 mV) and
                                                               0.69% (4.81 mV)
SLVT share, final DEF               22.1%                      17.1% (21.2% in synthesis)
die                                 43,069 um2                 43,069 um2
=================================== ========================== ==========================

Both workload figures hold the same 22.8 mW SRAM estimate, so the 3.3 mW
between them lies in the cells and in the macros' own Liberty power, where
the derivative has 6 macros instead of 18.

=================================== ==================================================
check                               result in run r37
=================================== ==================================================
testbench                           16 cycles a block, 3 from the read to the bus and
                                    13 from the bus to the commit
line and branch coverage            701 of 701 lines, 249 of 249 branches
mutants, general and control draws  28 of 30 caught (see *Surviving mutants*), 20 of 20
DRC, LVS, equivalence, ``rtl``,     pass
``gatesim``, ``frozen``
=================================== ==================================================

Verification
============

We check the design at its ports against a bit-exact reference model of this
specification (``model/pme_model.py``). The case generator
(``model/gen_cases.py``) writes the testbench's cases into ``tests/cases`` from
the model, one folder per run with the script of bus transfers and resets, the
pixels and the expected blocks, modes and FIFO entries. ``make cases-check``
fails when the committed cases differ from a fresh generation.

The self-checking testbench (``tb/pme_tb.sv``) drives and watches the ports
only. It has ten runs (workload, slices, core_reset, fabric_reset, neighbor,
fifo_full, history, registers, random and recon_equal), and each one compares
every block on the bus, every mode and every FIFO entry with its case, checks
the register reads of its script and prints the latency figures of the cycle
table. The sign-off command runs the testbench, measures line and branch
coverage over all runs, draws mutants of the RTL and counts those that some run
catches, and repeats the runs on the synthesized and the final netlist.

The recon_equal run covers blocks in which two or three colors share one
reconstruction, which the history update must insert once and, when it is
already a valid entry, remove from its old place. Each of its three slices
(``QSTEP`` 3 with ``THRESH`` 8, 5 with 40, and 2 with 2) fills the history and
then has 59 such blocks, each a win and followed by a block that reuses the
four last valid entries, so that a value kept twice changes their indices. The
shared value is a valid entry for a new color ahead of a color that reuses it,
for the reverse order and for two or three new colors, at every entry but the
last. A kept copy of the last entry is cut by the same update and can't be seen
at the ports. In ten blocks of a slice, two or three new colors share a value
that the history does not hold. On a copy of the RTL whose update does not
merge a new and a reused color with the same reconstruction, this run fails and
the other nine pass.

Two more simulations stand beside it. The four-state reset simulation
(``tests/reset_x_tb.sv``, ``make reset-x``) starts the RTL with every register
and input unknown, asserts both resets, and from the second clock edge in
reset on checks that no handshake output is unknown and that no data output is
unknown while its valid is high. After both resets it sends a stray
``nbr_valid`` before the first block and expects ERRORS to read exactly
NBR_EXTRA, and 0 once that is cleared, so a block setting that is still
unknown from power-up must not reach ERRORS. ``make metal-reset-x-fault``
runs it on release 1.4's copy with a decision unit that also judges costs
outside the windows by that setting, and passes only when the check fails
there with ERRORS unknown. The scan shift check
(``tests/scan_shift_tb.sv``, ``make scan-shift``) runs on the stitched netlist
with ``test_mode`` and ``scan_en`` high, shifts a pseudo-random stream into all
sixteen chains and compares every ``scan_out`` bit with the bit that went in
one chain length earlier. ``make equiv`` checks a netlist against the RTL in
functional mode.

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - check
     - result
     - run
   * - testbench, ten runs on the RTL
     - BENCH PASS in each
     - r12
   * - line coverage
     - 99.9% (699 of 700)
     - r12
   * - branch coverage
     - 99.6% (262 of 263)
     - r12
   * - mutants, general draw
     - 30 of 30 caught
     - r12
   * - mutants, control draw
     - 20 of 20 caught
     - r12
   * - testbench on the netlists
     - 20 of 20 items passed
     - r12
   * - four-state reset simulation
     - pass on the RTL
     - r12
   * - scan shift
     - 6,416 bits over 16 chains, pass on the final netlist
     - r12

The line and the branch that no run reaches are the same case item, the code
of a new color at ``QSTEP`` = 6 in the cost unit.

Release 1.2 runs
----------------

Release 1.2 is tested with the patched copy in the ECO's build folder. Its
testbench differs from ``tb/pme_tb.sv`` only in where it reads its cases, and
it has the ten runs above and two more, pattern_off and pattern_resets. Their
cases are committed in ``tests/cases/eco/pattern_off`` and
``tests/cases/eco/pattern_resets`` and are written by the generator as
``eco/model.patch`` changes it (``make eco-cases``). ``make eco-cases-check``
fails when that generator's output differs from any case folder of the copy.
The registers case is patched in the copy too (``eco/cases.patch``), because
it writes all ones to CTRL and reads back 0x3 where release 1.1 reads 0x1.
The ECO's sign-off runs all twelve on the patched RTL and again on the patched
synthesis and the ECO netlist.

pattern_off (``+test=pattern_off``) works through the bit in normal traffic:

* CTRL is written with 0x3, all ones, 0x2 and 0x1 and read back after each.
* The same slice is sent three times, with the bit clear, set and clear,
  against a neighbor cost that pattern mode always beats. The rate buffer
  pops nothing until the third slice. Every block of the second slice loses,
  WINS and FIFO_LEVEL do not move, and the third slice's FIFO entries equal
  the first's.
* Four slices follow with applies that set and clear the bit while each
  slice is being written. Each new value shows only from the next
  ``pix_sos`` pixel.
* A full FIFO stops the reader while the last pair of a slice with the bit
  clear and the first pair of the next slice, with the bit set, wait in the
  line store together, so that each block must take the tag of its own pair.
* Two slices have missing, late and doubled neighbor costs, the first with
  the bit set and the second with it clear. With the bit set every block
  gets ``mode_pattern`` 0, with NBR_MISSING and NBR_EXTRA raised as the costs
  call for them.

pattern_resets (``+test=pattern_resets``) applies each reset alone in
mid-traffic with the bit set:

* ``rst_n`` alone, then in the first cycle after it a write of CTRL with the
  bit clear that is not applied. The resend brings back the applied set with
  the bit in it, so the next slice loses every block. An APPLY after that
  slice sends the written CTRL, and the slice after it wins again.
* ``hresetn`` alone. CTRL reads 0 in the first cycle after it, the core keeps
  the bit, and the slices in flight and the next one lose.
* A second ``hresetn``, after which CTRL is written with the bit clear from
  the first cycle on, then every register, and APPLY. The next slice wins
  again.

The cases that release 1.2 adds to *When requests meet* in the interface
description are covered as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - run
   * - Read of CTRL with ``ENABLE`` and ``PATTERN_OFF`` set
     - pattern_off, and the patched registers case
   * - Apply that sets or clears ``PATTERN_OFF`` while a slice is in flight
     - pattern_off, the four slices and the full FIFO
   * - Set that lands at the edge that takes a ``pix_sos`` pixel
     - none (see below)
   * - Write to CTRL while BUSY
     - none. The registers run writes LAMBDA while BUSY, and CTRL takes the
       same path into the crossing register.
   * - ``nbr_valid`` never, with ``PATTERN_OFF`` set in the block's slice
     - pattern_off, the slices with missing, late and doubled costs
   * - ``rst_n`` alone, with ``PATTERN_OFF`` applied
     - pattern_resets, with a CTRL write in the first cycle after the reset
   * - ``hresetn`` alone, with ``PATTERN_OFF`` applied
     - pattern_resets, with a CTRL read in the first cycle after the reset,
       and a full set written from the first cycle after the second one

Three parts of the change are not shown by any run:

* The pixel input's delay register for the bit is not tested. A slice takes
  the bit correctly without it unless the set lands at exactly the edge that
  takes its ``pix_sos`` pixel, and a case can't place the landing on a given
  ``clk`` edge.
* The core's reset of ``cfg_pattern_off`` is not visible at the ports,
  because ``pix_ready`` stays 0 until the resend has brought the bit back.
* That a block under the bit leaves the history alone can't be shown by a
  later slice, because the first block of every slice clears the history. It
  rests on the design, where the history commits on
  ``decide_stage[12] & win`` and ``mode_pattern`` shows the same ``win``, and
  on the FIFO entries of the three equal slices of pattern_off.

The results are in the run record of the ECO's closing run (r17): all twelve
runs passed on the patched RTL, the patched synthesis and the ECO netlist.

Release 1.4 runs
----------------

Release 1.4 is tested with its own patched copy in ``build/pme_metal/src``.
Its testbench reads its cases there, can drive an ``nbr_valid`` at edge 16 of
a block (edge 0 of the next one), and runs a second case folder after the
first, with both resets in between, so that the sign-off's twelve simulations
hold all fourteen runs. Two simulations hold two runs each: pattern_off then
pattern_resets, and window_resets then window_off. window_resets runs first in
its simulation, so its first case comes straight after power-up. The
testbench simulator has two states and starts every register at 0, so
``blk_pattern_off`` is known there even before the first block; the
four-state reset simulation below covers the unknown value, on release 1.4's
copy as on the others (``make signoff-metal`` runs it). The two new runs, window_off and window_resets, have
their cases in ``tests/cases/eco/metal``, written by the generator as
``eco/metal_model.patch`` changes it (``make metal-cases``), and ``make
metal-cases-check`` fails when that generator's output differs from any case
folder of the copy. In the copy, the pattern_off case reads ERRORS as 0x8
after its ``PATTERN_OFF`` slice with missing, late and doubled costs, where
release 1.2 reads 0xC, because only the late costs lie outside every window.
Release 1.2's own case folder stays as it is.

window_off (``+test=window_off``) works through the checks in normal traffic:

* A ``PATTERN_OFF`` slice with no ``nbr_valid`` at all, and one with a second
  ``nbr_valid`` in every window, leave ERRORS clear.
* An ``nbr_valid`` between two windows of a ``PATTERN_OFF`` slice (edge 7 of
  a block, or edge -1 or 0 of the next one) still raises NBR_EXTRA.
* The same pictures and costs with ``PATTERN_OFF`` clear raise NBR_MISSING
  and NBR_EXTRA as in release 1.3.
* Slice boundaries in both directions, each with a cost missing, a second
  cost in a window, or a cost between the windows next to the boundary (the
  last block's edges 7 and 14 and the first block's edges -1 and 0). The
  second slice is applied while the first is written, so that its first
  block follows the last one 16 cycles later and its ``blk_pattern_off``
  loads at the last block's edge 14.

window_resets (``+test=window_resets``) covers the resets:

* A stray ``nbr_valid`` after the first ``rst_n`` from power-up, before any
  block, raises NBR_EXTRA.
* ``rst_n`` alone in mid-traffic of a ``PATTERN_OFF`` slice with costs in its
  windows only, with ERRORS read in the first cycle after it, and then a
  stray ``nbr_valid`` before the first block after another ``rst_n``, while
  ``blk_pattern_off`` still holds 1 from the last block.
* ``hresetn`` alone in mid-traffic of a ``PATTERN_OFF`` slice, with ERRORS and
  CTRL read in the first cycle after it.
* ``PATTERN_OFF`` slices with a cost between two windows, which raise
  NBR_EXTRA.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case in *When requests meet*
     - run
   * - ``nbr_valid`` early, late, or twice or more in a window
     - window_off, with ``PATTERN_OFF`` set and clear
   * - ``nbr_valid`` never, with ``PATTERN_OFF`` set in the block's slice
     - window_off, and the copy's pattern_off case
   * - Slice with ``PATTERN_OFF`` 0 followed by one with ``PATTERN_OFF`` 1,
       and the reverse
     - window_off, the slice boundaries
   * - ``nbr_valid`` after the core leaves reset and before the first
       block's window
     - window_resets, after power-up and after ``rst_n`` alone

Release 2.0 runs
----------------

The grade's copy in ``build/pme_1200/src`` holds release 1.4's testbench,
model and cases unchanged, and the sign-off runs them with ``clk`` at
0.833 ns. Release 1.4's testbench reads its cases from release 1.4's copy,
so the grade's own run reaches its folder through a relative name
(``+test=recon_equal +then=../../../../pme_1200/src/tests/cases/qstep6``).
Every other run therefore reads release 1.4's folders, which the grade's
copy holds unchanged.

qstep6 (``tests/cases/grade/qstep6``, written by ``grade/gen_cases.py`` from
release 1.4's model) codes slices at ``QSTEP`` = 6, where winning blocks send
new colors, the branch that no earlier run reached. With it the grade's copy
reaches every line and branch of the RTL. ``make grade-cases-check`` fails
when the generator's output differs from the committed folder.

The lockstep testbench (``tests/lockstep_tb.sv``, ``make grade-lockstep``)
runs release 1.4's RTL, with its modules renamed by
``scripts/rename_modules.py``, and the grade's RTL side by side on the same
inputs, with ``clk`` at 0.833 ns and ``hclk`` at 2.5 ns, and compares every
output port at every edge of its clock and again once the edge has settled.
It also compares each of the grade's register copies with the register that
it copies at every ``clk`` edge after the first reset. Its stimulus is the
workload's pixels, random traffic with random ``fifo_ready`` back-pressure and
neighbor costs, register writes and reads, and each reset alone in
mid-traffic with an access in the first cycle after it. Each of four seeds
runs about 210,000 ``clk`` edges, 7,400 blocks and 30 resets of each kind.
``make grade-lockstep-selftest`` shows it failing on a grade whose mode
leaves one cycle late and on one whose color copy takes the wrong source.
The lockstep runs in functional mode only, with ``scan_en`` and ``test_mode``
at 0, and compares values that are unknown in both copies as equal, except
the handshake outputs after the first reset.

Surviving mutants
-----------------

No mutant of release 1.1's draws survived (r12). A draw on an earlier
version of the release 1.1 RTL (commit 7aafcf9, before the SRAM clock gates)
left one survivor, which the later draws did not pick again. It inverts the
clock at the ``CLK`` pin of the cost unit's edge-8 gate
(``u_coder.u_cost.choice_gate[7]``), so the gate passes the falling edge in
the middle of cycle 7 and the registers behind it (``reuse``, ``recon``,
``field`` and ``length``) load half a cycle before edge 8. Their next values
come only from registers that load at edge 7 or earlier (the best entries,
the candidates, the palette result and the block's settings), so they load
the values that they would load at edge 8, and nothing reads them before edge
9. The simulation has no delays, so no run can see the half cycle, and the
mutant is a timing change only. We list it as a weakness of the testbench: a
clock inverted at a stage gate is caught only where the stage's inputs change
in that half cycle.

Release 3.0's general draw left two survivors of 30 (run r37). Survivor 14
is the same clock inversion at ``u_coder.u_cost.choice_gate[7]``, with the
same explanation. Survivor 16 holds ``write_p0`` at 1 in the logic of
``we_p0`` in ``u_line_store``, so every read of buffer 0 also writes the row
that it reads, with the last write data. The macro returns the row before it
writes (read first), and every row is written whole again before it is next
read, so no port shows it. The lockstep compares the line store's accesses
with release 1.4's, and its self-test shows it failing on a copy whose reads
of buffer 0 write in the same way (``tests/cases/wide/read_writes.patch``).
That comparison is the better test that this mutant got. The mutant itself
is drawn by the sign-off, which does not run the lockstep.

Release 1.0's two survivors (the test enable of the palette's gate 1 stuck at
1, and ``distinct[0]`` of the history stuck at 1) were answered by proof in
that release. Release 1.1's draws did not pick them. The proofs below are
restated on release 1.1's stage sequences, and no run can show either
mutant.

Both proofs hold in functional mode from the first core reset on, with
``scan_en`` at 0 as the interface description requires. Edges are counted from
a block's edge 0 as in the cycle table, and a register of edge k loads at edge
k of a block. Two properties of the RTL carry both proofs. The register
``palette_stage_q`` in the coding pipeline shifts the reader's
``palette_start`` along, and its bits enable the palette's stage clock gates,
so a palette register of edge k loads at edge k of a block and at no other
edge. ``palette_start`` rises at edge -2 of every block, the edge that loads
the palette input register, and ``blk_valid`` follows two edges later. A
core reset clears both sequences, so a block that meets a reset never reaches
its later edges. The reader's spacing counter, which only a core reset clears,
keeps the next block's edge -2 at this block's edge 14 or later when no core
reset comes in between.

Survivor 20 makes clock gate 1 of the palette builder (enable ``stage[1]`` of
the palette, bit 1 of its sequence)
pass every ``clk`` edge. Behind it are the registers of edge 0 (``luma_min``,
``luma_max``, ``first``, ``rank``, ``exact_index``, ``exact_count`` and
``many``), which in the mutant load at every edge. Their next values depend
only on the registers of edge -1 (``luma`` and ``same``), which the mutant
leaves alone and which load only at edge -1 of a block. The edge-0 registers
are read in two places. ``above`` takes ``luma_min`` and ``luma_max`` through
the level thresholds at edge 1, and ``pal_count``, ``pal_colors`` and
``pal_index`` take the other five at edge 3.
Each read belongs to a block B that passed its edges -1 and 0 with no core
reset, and at B's edge 0 the design and the mutant load the same values,
computed from B's ``luma`` and ``same``. If no core reset comes before B's
edge 3, ``luma`` and ``same`` change next at the following block's edge -1,
which is B's edge 15 at the earliest. If one does, B has no read at edge 3.
The mutant's loads at B's edges 1 and 2 therefore give the same values again,
both reads see what the design sees, and ``above`` and the palette result are
equal at every edge, as is everything after them. The mutant loads idle
registers with the values that they already hold. That costs power but shows
at no port, which is why the specification's rule that a stage register holds
until the next block cannot be tested from the ports.

Survivor 26 sets ``distinct[0]`` of the history to 1. In the RTL,
``distinct[j]`` is ``j < pal_count && !repeated[j]``, and ``repeated[0]`` is an
OR over the colors ahead of color 0, of which there are none. Color 0 is
therefore distinct by construction, ``distinct[0]`` equals ``pal_count != 0``,
and the mutant differs from the design only while ``pal_count`` is 0. Only the
registers ``front``, ``front_count`` and ``hit`` read ``distinct[0]``, and they
load at edge 10 of a block, after that block's edge 3. ``pal_count`` loads only
at edge 3 of a block that has passed its edges 0 and 2, and takes its value
from the registers that the block loaded there, so at every read it holds such
a value. That value is never 0:

* With ``many`` low (exact mode), ``pal_count`` is ``exact_count``, the
  builder's count of pixels whose value appears at no lower pixel, which is at
  most 4 because ``many`` is low. Pixel 0 always counts, because no pixel comes
  before it (``first_next[0]`` is 1 by construction), so the count is 1 to 4.
* With ``many`` high (luma mode), ``pal_count`` is ``luma_count``, the number of
  levels with a nonzero pixel count. A pixel's four level masks are ``~x0``,
  ``x0 & ~x1``, ``x1 & ~x2`` and ``x2``, where x0 to x2 are its three ``above``
  bits, and at least one of them is 1 for any values of those bits. The four
  level counts (5 bits, so no overflow) add up to at least 16, at least one
  level is filled, and ``luma_count`` is 1 to 4.

``distinct[0]`` is therefore 1 at every edge that reads it, in the design as
in the mutant.
