=============
pme interface
=============

The block has four streaming interfaces and a mode output on ``clk``, an
AHB-Lite register port on ``hclk``, and scan ports. Every ``clk`` transfer
happens at a rising edge of ``clk`` where the sender's valid and the
receiver's ready are both 1 (the block bus, the neighbor cost and the mode have
no ready). Edge numbers (edge 0 raises ``blk_valid``, edge 13 commits) refer to
the cycle table in the *limavady-pme specification*, section Data flow and
pipeline, which also gives the coding rules and the bit string.

Ports
=====

The budget is the external delay at the pin, counted from the mean clock
arrival at the port registers, with a minimum of 0. Every port is driven by a
``BUFx2_ASAP7_75t_R`` and loaded with 4 fF. The table gives the budgets of
the 1.06 GHz grade, and *Speed grades* below gives those of both grades.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 7 12 53

   * - name
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - 943 ps period
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     -
     - asynchronous
     - Core reset, active low, asserted asynchronously.
   * - ``hclk``
     - in
     - 1
     -
     - 2.5 ns period
     - Fabric clock, asynchronous to ``clk``.
   * - ``hresetn``
     - in
     - 1
     - hclk
     - 1.25 ns in
     - Fabric reset, active low, released synchronously to ``hclk``.
   * - ``pix_valid``
     - in
     - 1
     - clk
     - 425 ps in
     - A pixel is offered.
   * - ``pix_ready``
     - out
     - 1
     - clk
     - 425 ps out
     - The block takes the pixel at this edge.
   * - ``pix_data``
     - in
     - 30
     - clk
     - 425 ps in
     - Pixel, ``{c0, c1, c2}`` with c0 in bits 29 to 20.
   * - ``pix_sos``
     - in
     - 1
     - clk
     - 425 ps in
     - The pixel is the first of a slice.
   * - ``blk_valid``
     - out
     - 1
     - clk
     - 470 ps out
     - One-cycle pulse per block (edge 0).
   * - ``blk_first``
     - out
     - 1
     - clk
     - 470 ps out
     - With ``blk_valid``, the block is the first of a slice. 0 otherwise.
   * - ``blk_data``
     - out
     - 480
     - clk
     - 470 ps out
     - The block's 16 pixels, pixel i in bits 30i+29 to 30i.
   * - ``nbr_valid``
     - in
     - 1
     - clk
     - 520 ps in
     - The neighbor's best cost for the block in flight is on ``nbr_cost``.
   * - ``nbr_cost``
     - in
     - 20
     - clk
     - 520 ps in
     - Neighbor's best cost, unsigned.
   * - ``mode_valid``
     - out
     - 1
     - clk
     - 380 ps out
     - One-cycle pulse per block (edge 13).
   * - ``mode_pattern``
     - out
     - 1
     - clk
     - 380 ps out
     - Decision of the last block, 1 when pattern mode won. Holds between
       pulses.
   * - ``fifo_valid``
     - out
     - 1
     - clk
     - 380 ps out
     - The FIFO head is on ``fifo_data`` and ``fifo_bits``.
   * - ``fifo_ready``
     - in
     - 1
     - clk
     - 380 ps in
     - The rate buffer takes the head at this edge.
   * - ``fifo_data``
     - out
     - 192
     - clk
     - 380 ps out
     - Coded block, first field in bit 191, 0 below the string.
   * - ``fifo_bits``
     - out
     - 8
     - clk
     - 380 ps out
     - Length of the coded block in bits, at most 158.
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - 1.25 ns in
     - AHB-Lite slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - 1.25 ns in
     - Byte address. Bits 1 and 0 are ignored.
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - 1.25 ns in
     - Transfer type. NONSEQ and SEQ start a transfer.
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - 1.25 ns in
     - Write when 1.
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - 1.25 ns in
     - Transfer size. Only word (``3'b010``) is accepted.
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - 1.25 ns in
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - 1.25 ns in
     - The previous transfer on the bus has ended.
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - 1.25 ns out
     - This slave's transfer ends. 0 only in the first cycle of an ERROR.
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - 1.25 ns out
     - Read data, in the data phase.
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 1.25 ns out
     - 1 for ERROR.
   * - ``scan_en``
     - in
     - 1
     -
     - shift mode
     - Scan shift enable, also the test enable of every clock gate. 0 in
       functional mode.
   * - ``test_mode``
     - in
     - 1
     -
     - static
     - Takes the ``rst_n`` synchronizer out of the reset path. 0 in functional
       mode.
   * - ``scan_in``
     - in
     - 16
     -
     - shift mode
     - Scan chain inputs, chain 0 on ``hclk`` and chains 1 to 15 on ``clk``.
       Unused in the RTL.
   * - ``scan_out``
     - out
     - 16
     -
     - shift mode
     - Scan chain outputs. Tied to 0 in the RTL until the chains are stitched.

The AHB-Lite budget of 1.25 ns also applies to ``hresetn``, because it is
released synchronously to ``hclk`` and the slave uses it directly. The
specification gives no budget for the scan ports, which are timed in shift mode
only, at 10 ns on every clock.

Speed grades
------------

The block comes in two speed grades, 1.06 GHz (releases 1.5 and 3.1) and
1.2 GHz (release 2.1). The function at the ports is release 1.5's in both
grades. Releases 1.4, 2.0 and 3.0 differ from them only in the status crossing
(*pme releases*). In functional mode, given the same inputs at the same ``clk`` and
``hclk`` edges, every port shows the same values at the same edge, AHB-Lite
reads included, and every cycle count in this description holds in both.
This holds per clock. ``hclk`` is 2.5 ns in both grades, so a register read
a fixed time after a start sees more blocks counted in the 1.2 GHz grade. The
grades differ in the ``clk`` period, in the ``clk`` port budgets, which in
the 1.2 GHz grade are the 1.06 GHz grade's scaled with the period and rounded
up to 5 ps, in the bound from ``rst_n`` to the handshake outputs (one period),
and in the skew allowed between the port registers (5% of the period, 41.7
ps against 47.2 ps). Each grade is a layout of its own, so its clock tree,
insertion delay and scan chains are its own too.

.. list-table::
   :header-rows: 1
   :widths: 38 8 9 22 23

   * - ports
     - dir
     - clock
     - 1.06 GHz grade
     - 1.2 GHz grade
   * - ``clk``
     - in
     -
     - 943 ps period
     - 833 ps period
   * - ``hclk``
     - in
     -
     - 2.5 ns period
     - 2.5 ns period
   * - ``rst_n``
     - in
     -
     - asynchronous
     - asynchronous
   * - ``hresetn``
     - in
     - hclk
     - 1.25 ns in
     - 1.25 ns in
   * - ``pix_valid``, ``pix_data``, ``pix_sos``
     - in
     - clk
     - 425 ps in
     - 380 ps in
   * - ``pix_ready``
     - out
     - clk
     - 425 ps out
     - 380 ps out
   * - ``blk_valid``, ``blk_first``, ``blk_data``
     - out
     - clk
     - 470 ps out
     - 420 ps out
   * - ``nbr_valid``, ``nbr_cost``
     - in
     - clk
     - 520 ps in
     - 460 ps in
   * - ``mode_valid``, ``mode_pattern``
     - out
     - clk
     - 380 ps out
     - 340 ps out
   * - ``fifo_ready``
     - in
     - clk
     - 380 ps in
     - 340 ps in
   * - ``fifo_valid``, ``fifo_data``, ``fifo_bits``
     - out
     - clk
     - 380 ps out
     - 340 ps out
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - hclk
     - 1.25 ns in
     - 1.25 ns in
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - hclk
     - 1.25 ns out
     - 1.25 ns out
   * - ``scan_en``, ``scan_in``, ``scan_out``
     -
     -
     - shift mode, 10 ns
     - shift mode, 10 ns
   * - ``test_mode``
     - in
     -
     - static
     - static

Wide-word derivative
--------------------

Release 3.1 is a derivative of release 1.5 in the 1.06 GHz grade whose line
store is built from other SRAM macros. Nothing of that shows at the ports.
Everything in this description holds for it as written for release 1.5: the
ports and their budgets in the first columns of the table above, the
registers, the cycle counts and every case of *When requests meet*. Given the
same inputs at the same ``clk`` and ``hclk`` edges in functional mode, every
port except ``scan_out`` shows release 1.5's value at the same edge, AHB-Lite
reads included. Its layout, clock tree, insertion delay and scan chains are
its own. In functional mode each ``scan_out`` bit is driven by the last
flip-flop of one of those chains, and in shift mode the bits leave in the
derivative's own chain order, which ``views/release-3.1/pme_scan_chains.tsv``
gives.

Pixel input
===========

Pixels of a slice arrive in raster order, line by line. The slice size is the
one that the core holds when the slice starts: W = 8 x (``SLICE_W`` + 1) pixels
and H = 2 x (``SLICE_H`` + 1) lines.

After a core reset, and after the last pixel of every slice, the writer waits
for a slice start. In that state an accepted pixel with ``pix_sos`` = 1 is pixel
(0, 0) of a new slice, and the slice takes the core's ``SLICE_W``, ``SLICE_H``,
``LAMBDA``, ``THRESH``, ``QSTEP`` and ``PATTERN_OFF`` at that edge. An accepted
pixel with ``pix_sos`` = 0 is discarded and raises SOS_MISSING. Inside a slice,
a pixel with ``pix_sos`` = 1 is taken as ordinary data at its position and
raises SOS_LATE. The writer does not restart the slice.

``pix_ready`` comes from a flip-flop ANDed with the synchronized core reset. It
is 0 while the core is in reset, until the core has received a configuration
with ``ENABLE`` = 1, and whenever accepting a pixel would write into a buffer that
the reader has not yet drained. While the writer waits for ``pix_sos``,
``pix_ready`` is 0 until the buffer that the next slice starts in is drained,
whatever ``pix_sos`` is. No pixel is ever dropped, except those discarded
while waiting for ``pix_sos``. The cycle in which ``pix_ready`` rises again after
a stall is not specified. With pixels offered every cycle and ``fifo_ready``
held at 1, the block rate is one block every 16 cycles.

Block bus
=========

Blocks leave in order, pair by pair and block 0 to W/8 - 1 within a pair, and
``blk_valid`` pulses are at least 16 cycles apart. A slice gives
(H/2) x (W/8) blocks. Pixel i of ``blk_data`` (i = 0 to 15) is pixel x = 8b + i
of line 2k for i < 8, and pixel x = 8b + i - 8 of line 2k + 1 for i >= 8, where
k is the line pair and b the block. ``blk_data`` holds its value between blocks,
and its value before the first block after a reset is not specified. There is
no ready, so the receiving paths must take every block.

Neighbor cost and mode
======================

``nbr_valid`` and ``nbr_cost`` are registered at the port. An ``nbr_valid``
sampled at edges 1 to 6 of a block is in that block's window. The first one in
the window is captured. If none is captured, the neighbor cost is taken as
2^20 - 1 and NBR_MISSING is raised at edge 12 of the block. Any other
``nbr_valid`` is ignored and raises NBR_EXTRA at the edge after it is sampled,
with two exceptions that are ignored without an error: one sampled while the
core is in reset, and every one after the first in the window of a block whose
slice has ``PATTERN_OFF`` set (see below). An ``nbr_valid`` outside every
window (between two windows, before the first block after a reset or after the
last one) belongs to no block, and it raises NBR_EXTRA whatever
``PATTERN_OFF`` is, because it shows that the neighbor is out of step with the
block bus.

``mode_valid`` pulses at edge 13 of every block. ``mode_pattern`` gives the
decision at the same edge, holds until the next pulse and is 0 after a core
reset.

``PATTERN_OFF`` keeps pattern mode from winning. It travels like ``LAMBDA``.
APPLY moves it to the core, a slice takes it at its ``pix_sos`` pixel, and
every block of that slice is decided under it. Blocks already stored keep the
value of their own slice. A block of a slice with ``PATTERN_OFF`` = 1 gets
``mode_pattern`` 0 at its edge 13, whatever its cost and the neighbor cost. It
is not pushed into the FIFO, so it changes nothing on ``fifo_*`` or in
FIFO_LEVEL, and it neither updates the history nor counts in WINS. The block
still goes out on the block bus and counts in BLOCKS. The first ``nbr_valid``
in its window is still captured, but the window is not checked. The block never
raises NBR_MISSING, and every later ``nbr_valid`` in its window is ignored
without an error. Software that turns pattern mode off for a slice may therefore stop
the neighbor paths' costs for that slice and ERRORS stays clear, but a cost
that still comes between two windows raises NBR_EXTRA as in any slice. At a
slice boundary each block's window is judged by its own slice's setting.
Releases 1.2 and 1.3 checked the window of such a block like any other, so
there it raised NBR_MISSING and NBR_EXTRA by the rules above. Every slice
starts with an empty history, so the FIFO entries of a slice with
``PATTERN_OFF`` = 0 do not depend on the setting of the slice before it.

FIFO
====

A block that pattern mode wins is pushed at its edge 13. The head is popped at
an edge where ``fifo_valid`` and ``fifo_ready`` are both 1. Entries leave in the
order they were pushed, each with its ``fifo_data`` and ``fifo_bits`` exactly as
coded. ``fifo_valid``, ``fifo_data`` and ``fifo_bits`` come from flip-flops, and
``fifo_valid`` is also ANDed with the synchronized core reset. The data outputs
hold while ``fifo_valid`` is 0, with no rule on their value. The number of cycles
from a push to the entry's ``fifo_valid``, and between entries with
``fifo_ready`` held at 1, is not specified, so the testbench checks order,
content and level only.

The level is the number of entries pushed and not yet popped, 0 to 128,
including the output buffer. It is read in FIFO_LEVEL.

AHB-Lite
========

The slave follows the AMBA AHB-Lite protocol specification. A transfer is taken
at an ``hclk`` edge where ``hresetn``, ``ahb_hsel`` and ``ahb_hready`` are 1 and
``ahb_htrans`` is NONSEQ or SEQ. Its data phase is the following cycle. Writes
take effect at the edge that ends the data phase, so a read in the next transfer
returns the new value. Read data is driven in the data phase.

Word transfers end with OKAY and no wait states. A transfer of any other size
gets a two-cycle ERROR response (``ahb_hreadyout`` 0 and ``ahb_hresp`` 1, then
``ahb_hreadyout`` 1 and ``ahb_hresp`` 1) and has no effect. ``ahb_hrdata`` is 0
outside an OKAY read data phase.

Addresses 0x000 to 0xFFF are decoded on ``ahb_haddr[11:2]``. An unmapped
address reads 0 and ignores writes, with OKAY. Bits outside the fields below
read 0 and ignore writes, and writes to read-only registers are ignored with
OKAY.

While ``hresetn`` is 0 no transfer is taken. From the first ``hclk`` edge
with ``hresetn`` at 0, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0, because
both come from flops that ``hresetn`` resets. A NONSEQ whose address phase is the first cycle after
``hresetn`` rises is taken normally.

Registers
=========

Every register is 32 bits wide. The reset values are those after ``hresetn``.

0x00 CTRL
---------

====== =========== ====== ===== ================================================
bits   field       access reset meaning
====== =========== ====== ===== ================================================
0      ENABLE      RW     0     The core accepts pixels (takes effect by APPLY).
1      PATTERN_OFF RW     0     Pattern mode never wins (takes effect by APPLY,
                                at a slice start).
====== =========== ====== ===== ================================================

0x04 APPLY
----------

====== ======== ====== ===== ================================================
bits   field    access reset meaning
====== ======== ====== ===== ================================================
0      APPLY    W      0     Writing 1 applies the configuration.
0      BUSY     R      0     Same as STATUS.BUSY.
====== ======== ====== ===== ================================================

0x08 SLICE_W
------------

====== ======== ====== ===== ================================================
bits   field    access reset meaning
====== ======== ====== ===== ================================================
7:0    SLICE_W  RW     0     Slice width W = 8 x (SLICE_W + 1), 8 to 2048.
====== ======== ====== ===== ================================================

0x0C SLICE_H
------------

====== ======== ====== ===== ================================================
bits   field    access reset meaning
====== ======== ====== ===== ================================================
11:0   SLICE_H  RW     0     Slice height H = 2 x (SLICE_H + 1), 2 to 8192.
====== ======== ====== ===== ================================================

0x10 LAMBDA
-----------

====== ======== ====== ===== ================================================
bits   field    access reset meaning
====== ======== ====== ===== ================================================
7:0    LAMBDA   RW     0     Distortion weight, in sixteenths.
====== ======== ====== ===== ================================================

0x14 THRESH
-----------

====== ======== ====== ===== ================================================
bits   field    access reset meaning
====== ======== ====== ===== ================================================
11:0   THRESH   RW     0     Largest distance at which a color reuses an
                             entry.
====== ======== ====== ===== ================================================

0x18 QSTEP
----------

====== ======== ====== ===== ================================================
bits   field    access reset meaning
====== ======== ====== ===== ================================================
2:0    QSTEP    RW     0     Quantizer step s for new colors.
====== ======== ====== ===== ================================================

0x20 STATUS
-----------

====== ========== ====== ===== ==============================================
bits   field      access reset meaning
====== ========== ====== ===== ==============================================
0      CONFIGURED RO     0     The core's configured flag, synchronized.
1      APPLIED    RO     0     An apply has been made since ``hresetn``.
2      BUSY       RO     0     A transfer is in progress or an apply is
                               pending.
====== ========== ====== ===== ==============================================

0x24 ERRORS
-----------

====== =========== ====== ===== =============================================
bits   field       access reset meaning
====== =========== ====== ===== =============================================
0      SOS_LATE    RW1C   0     A ``pix_sos`` pixel arrived inside a slice.
1      SOS_MISSING RW1C   0     A pixel was discarded while waiting for
                                ``pix_sos``.
2      NBR_MISSING RW1C   0     A block of a slice with ``PATTERN_OFF`` = 0
                                had no ``nbr_valid`` in its window.
3      NBR_EXTRA   RW1C   0     An ``nbr_valid`` came outside every window,
                                or a second one came in the window of a
                                block of a slice with ``PATTERN_OFF`` = 0.
====== =========== ====== ===== =============================================

0x28 BLOCKS
-----------

====== ======== ====== ===== ================================================
bits   field    access reset meaning
====== ======== ====== ===== ================================================
31:0   BLOCKS   RO     0     Blocks issued since the core reset, wrapping.
====== ======== ====== ===== ================================================

0x2C WINS
---------

====== ======== ====== ===== ================================================
bits   field    access reset meaning
====== ======== ====== ===== ================================================
31:0   WINS     RO     0     Pattern wins since the core reset, wrapping.
====== ======== ====== ===== ================================================

0x30 FIFO_LEVEL
---------------

====== ========== ====== ===== ==============================================
bits   field      access reset meaning
====== ========== ====== ===== ==============================================
7:0    FIFO_LEVEL RO     0     FIFO level, 0 to 128.
====== ========== ====== ===== ==============================================

Configuration transfer
======================

Software writes CTRL, SLICE_W, SLICE_H, LAMBDA, THRESH and QSTEP and then
writes 1 to APPLY. At the edge that ends the APPLY data phase the crossing
register loads those six registers as they stand at that edge, APPLIED is set
and a transfer starts. A write whose data phase ended at or before that edge is
included. The core loads the set from the crossing register, sets its
configured flag and acknowledges. ``ENABLE`` acts as soon as the core has the set.
The other fields (``SLICE_W``, ``SLICE_H``, ``LAMBDA``, ``THRESH``, ``QSTEP``
and ``PATTERN_OFF``) are used from the first ``pix_sos`` pixel accepted after
the ``clk`` edge at which the set lands in the core. A ``pix_sos`` pixel
accepted at that same edge starts its slice with the old value of every field,
and the next slice takes the new ones. A slice never changes settings part
way. The set lands after the request has passed its synchronizer into the
``clk`` domain and before BUSY reads 0, so a slice that starts between the
APPLY and BUSY reading 0 may take either set, and a slice that starts after
BUSY reads 0 takes the new one.

BUSY is 1 from the apply until the ``hclk`` side has seen the acknowledge fall,
and while an apply is pending. After ``hresetn`` it is also 1 while the
synchronized acknowledge of a transfer cut short by that reset is still high,
and no new transfer starts until it falls. When BUSY reads 0 after an apply, the
core holds the applied set.

While APPLIED is 1, BUSY is 0 and CONFIGURED reads 0, the ``hclk`` side resends
the crossing register unchanged. This happens after every core reset that
follows an apply. The set resent is the one last applied, even if the registers
have been written since. Nothing is sent while APPLIED is 0.

Status transfer
===============

The core sends a snapshot of its error events since the previous snapshot,
BLOCKS, WINS and the FIFO level by a handshake that repeats continuously. Each
snapshot updates BLOCKS, WINS and FIFO_LEVEL and ORs the events into ERRORS. A
value read is at most 32 ``hclk`` cycles old, and an error event appears in
ERRORS within 32 ``hclk`` cycles, as long as ``clk`` runs and the core is out of
reset. CONFIGURED crosses as a level and follows the core's configured flag,
which a core reset clears at its first ``clk`` edge, within 3 ``hclk`` cycles.

When requests meet
==================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - FIFO push and pop in the same cycle
     - Both take effect and the level is unchanged. The pushed entry leaves
       after every entry pushed before it.
   * - Full FIFO
     - The level is at most 127 at every ``blk_valid`` edge and never passes
       128. The block former decides four edges before ``blk_valid``, and
       counts the previous block as in flight until its ``mode_valid`` edge,
       or one edge longer when pattern mode wins it and its entry is on its
       way into the level. At a decision the level is the one before that
       edge, so a winning block counts at decisions up to its edge 14 and its
       entry in the level from edge 15. Full pairs wait, the writer stops and
       ``pix_ready`` falls. Nothing is lost, and traffic resumes as ``fifo_ready`` pops
       entries.
   * - Apply while a slice is in flight
     - ``ENABLE`` acts when the set lands. The other fields take effect at the
       first ``pix_sos`` pixel accepted after the set lands. Blocks already
       stored keep the settings of their own slice.
   * - Apply that sets or clears ``PATTERN_OFF`` while a slice is in flight
     - The slice in flight and the blocks already stored keep the value that
       their slice took at its ``pix_sos`` pixel. The new value takes effect
       at the first ``pix_sos`` pixel accepted after the set lands, so no
       slice is decided under two values.
   * - Set that lands at the ``clk`` edge that takes a ``pix_sos`` pixel
     - The slice takes the old ``SLICE_W``, ``SLICE_H``, ``LAMBDA``,
       ``THRESH``, ``QSTEP`` and ``PATTERN_OFF``, and the next slice takes
       the new ones. ``ENABLE`` acts when the set lands.
   * - Apply while BUSY
     - The apply is pending and starts when the current transfer ends, with
       the register values at that edge. Several pending applies make one
       transfer.
   * - Register write in the transfer after APPLY
     - Not part of that apply, unless the apply is pending. Otherwise it needs
       another APPLY.
   * - Write to CTRL while BUSY
     - As for the other registers. CTRL reads the new value at once. A pending
       apply carries it to the core, and a transfer already in progress keeps
       the value it started with, so the write then needs another APPLY.
   * - Read of CTRL with ``ENABLE`` and ``PATTERN_OFF`` set
     - Reads 0x3.
   * - AHB access to STATUS, ERRORS, BLOCKS, WINS or FIFO_LEVEL while the core
       is in reset
     - OKAY with no wait states. BLOCKS, WINS and FIFO_LEVEL read the last
       snapshot taken before the reset until the first one after it, which
       reads 0. CONFIGURED reads 0. BUSY reads 1 while a resend waits for the
       core. A core reset acts on CONFIGURED and BUSY from its first ``clk``
       edge, so while ``clk`` is stopped they keep their values.
   * - AHB write or APPLY while the core is in reset
     - Written normally. The transfer waits until the core leaves reset.
   * - ``nbr_valid`` early (sampled at edge 0 of a block or before it)
     - Ignored with NBR_EXTRA, whatever ``PATTERN_OFF`` is. The block gets
       NBR_MISSING unless another one comes in its window or its slice has
       ``PATTERN_OFF`` set.
   * - ``nbr_valid`` late (sampled at edge 7 or later)
     - Ignored with NBR_EXTRA, whatever ``PATTERN_OFF`` is. The block gets
       NBR_MISSING at its edge 12 unless one came in its window or its slice
       has ``PATTERN_OFF`` set.
   * - ``nbr_valid`` twice or more in a window
     - The first is captured. Each later one raises NBR_EXTRA, or nothing
       when the block's slice has ``PATTERN_OFF`` set.
   * - ``nbr_valid`` never, with ``PATTERN_OFF`` clear in the block's slice
     - NBR_MISSING, and the neighbor cost is 2^20 - 1, so pattern mode wins.
   * - ``nbr_valid`` never, with ``PATTERN_OFF`` set in the block's slice
     - No error. ``mode_pattern`` 0 at edge 13, no FIFO push, no history
       update and no WINS count.
   * - Slice with ``PATTERN_OFF`` 0 followed by one with ``PATTERN_OFF`` 1
     - The last block of the first slice raises NBR_MISSING when its cost
       is missing and NBR_EXTRA for a second cost in its window. The first
       block of the second slice raises neither. An ``nbr_valid`` between
       the two windows (the last block's edge 7 to the first block's edge 0)
       raises NBR_EXTRA.
   * - Slice with ``PATTERN_OFF`` 1 followed by one with ``PATTERN_OFF`` 0
     - The last block of the first slice raises neither error. The first
       block of the second slice raises NBR_MISSING when its cost is missing
       and NBR_EXTRA for a second cost in its window. An ``nbr_valid``
       between the two windows raises NBR_EXTRA.
   * - ``nbr_valid`` after the core leaves reset and before the first
       block's window
     - Ignored with NBR_EXTRA, whatever ``PATTERN_OFF`` the core holds or
       the last block before the reset had. The same holds after the first
       reset from power-up.
   * - ``rst_n`` alone in mid-traffic
     - ``pix_ready``, ``blk_valid``, ``mode_valid`` and ``fifo_valid`` fall in
       the same cycle as ``rst_n``, and no ``clk`` transfer happens at an edge
       while ``rst_n`` is 0. Stored pixels, the block in flight (which gets no
       ``mode_valid``), FIFO entries not yet popped, the history, the counters
       and the core's configuration are lost. The register file is unchanged.
       ``blk_first``, ``mode_pattern`` and the core's counters are 0 after it.
   * - ``rst_n`` alone, with ``PATTERN_OFF`` applied
     - The core's copy is cleared with the rest of its configuration. The
       resend brings back the last applied set with this bit in it, and
       ``pix_ready`` stays 0 until that set has landed, so the first slice
       after the reset is decided under the applied value.
   * - ``hresetn`` alone in mid-traffic
     - An AHB transfer in progress is lost. Registers return to their reset
       values, ERRORS and APPLIED are cleared, and BLOCKS, WINS and FIFO_LEVEL
       read 0 until the next snapshot. The core keeps its configuration and
       pixel, block, mode and FIFO traffic goes on. A configuration transfer
       cut short may still complete in the core with the unchanged crossing
       register. A snapshot in flight is taken after the reset, so its events
       appear in ERRORS. An event raised while ``hresetn`` is low appears in
       ERRORS within 32 ``hclk`` cycles after ``hresetn`` rises.
   * - ``rst_n`` and ``hresetn`` asserted together
     - The snapshot in flight is dropped. BLOCKS, WINS and FIFO_LEVEL read 0
       until the first snapshot after the core reset, and ERRORS holds no
       event from before the resets. At power-up both resets must be asserted
       together for at least four ``hclk`` cycles with both clocks running.
   * - ``hresetn`` alone, with ``PATTERN_OFF`` applied
     - CTRL returns to 0, but the core keeps its applied set, ``PATTERN_OFF``
       included, and later slices are still decided under it. Any APPLY sends
       the register file as it stands, which after ``hresetn`` is all reset
       values unless rewritten. An APPLY alone therefore sends ``ENABLE`` 0,
       which stops the pixel port, ``PATTERN_OFF`` 0 and the reset values of
       the other fields. Software rewrites every register and then applies.
   * - First cycle after ``rst_n`` rises
     - The core stays in reset for two more ``clk`` edges, so the four
       handshake outputs are 0 and ``nbr_valid`` is ignored without an error.
       ``pix_ready`` rises only once the resent set has landed with ``ENABLE``
       set. AHB accesses are normal.
   * - First cycle after ``hresetn`` rises
     - A NONSEQ is taken and completed normally. ``clk`` traffic is
       unaffected.
   * - Pixels before ``pix_sos`` after a core reset
     - Accepted when ``pix_ready`` is 1, discarded, and each raises
       SOS_MISSING. The ``pix_sos`` pixel starts line pair 0 of a slice in
       buffer 0.
   * - ``pix_sos`` inside a slice
     - Taken as data at its position, with SOS_LATE.
   * - ``ENABLE`` cleared mid-slice
     - ``pix_ready`` falls within two cycles of the set landing. Stored blocks
       still leave and the FIFO still drains. When ``ENABLE`` returns to 1 the
       slice goes on from the next pixel, with no ``pix_sos``.
   * - Non-word AHB access
     - Two-cycle ERROR and no effect (no write, no apply, no clear).
   * - Unmapped address
     - Reads 0, writes ignored, OKAY.
   * - W1C clear of an ERRORS bit in the cycle that a snapshot sets it
     - The bit stays set.
   * - Core reset after an apply
     - The last applied set is resent automatically. After power-up or
       ``hresetn`` there is no resend until software applies, so the core
       stays unconfigured and ``pix_ready`` stays 0.
