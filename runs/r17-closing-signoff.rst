r17: release 1.2, closing whole sign-off from a clean checkout
==============================================================

A clean clone of commit 890e5ac with an empty build folder was built by
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``, started in a process
group of its own. It took 40.8 minutes on this machine:

1. release 1.1 from the frozen sources, synthesis to GDS and views (about
   5 minutes on 4 threads), its whole sign-off with ``--record``, its own
   checks on the final layout and the reading of ``views/release-1.1``;
2. release 1.2: the patched copy (``eco/``), its synthesis, the patch, the
   ECO stage on release 1.1's ``6_final.odb`` (23 s), the final database,
   GDS, views and picture, the whole sign-off of ``signoff/pme_eco.toml``
   with ``--record``, the own checks on the ECO layout, the four-state reset
   simulation on the patched RTL, the pin-order comparison and the reading of
   ``views/release-1.2``.

Every part passed. Release 1.1's ``6_final.def`` has the same checksum
(6dabcb91) as in run r12, and its recorded figures equal r12's, so
``runs/signoff.csv`` changed only by the 16 new ``pme-eco`` rows, committed
as bcad71c. The ECO's ``6_final.def`` (md5 37901d7f) equals that of the
working build of the same commit, and its recorded figures equal run r16's.

Report excerpt
--------------

Release 1.1 (``signoff/pme.toml``)::

    SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, levels, faults, record

Release 1.2 (``signoff/pme_eco.toml``)::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  lock         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  bench        16 of 16 items passed, 93 s
    PASS  frozen       7 of 7 items passed, 166 s
            note: placement: frozen.except allows 12 changes
            note: clock_tree: frozen.except allows 8 changes
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  coverage     3 of 3 items passed, 178 s
    PASS  slack        39 of 39 items passed, 244 s
    PASS  rtl          7 of 7 items passed, 520 s
    PASS  gatesim      24 of 24 items passed, 691 s
    PASS  power        4 of 4 items passed, 797 s
    PASS  ir           2 of 2 items passed, 894 s
    PASS  drc          3 of 3 items passed, 1024 s
    PASS  mutants      2 of 2 items passed, 1042 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pme-eco: 30 passed; not applicable: antenna, levels, faults, record

Own checks on the ECO layout::

    check_floorplan: PASS: starting utilization 52.1% (placed 87.8%), core 457.54 x 91.53 um = 4.999:1, ...
      16+2 macros N/FN flush north in bus order, halo 2 um clear, 866 pins on their sides,
      16 chains (187 hclk, clk 368-369 flops)
    check_withdrawn_macro: PASS: no fakeram_256x128 in 4 file(s) (DEF, GDS, netlist)
    check_vt_share: PASS: SLVT 11269 of 56005 cells = 20.1% (limit 32%)            (synthesis)
    check_vt_share: PASS: SLVT 14145 of 63833 cells = 22.2% (limit 32%), ...        (final DEF)
    SCAN-SHIFT PASS (6416 bits over 16 chains)
    RESET-X PASS
    pin order north/south/east/west: equal to doc/pins
    read_views: PASS: views/release-1.2 read by openroad, sta and KLayout

Frozen figures against the goals
--------------------------------

============================ ========== ===================== ==========
figure                       measured   goal                  estimate
============================ ========== ===================== ==========
cells added                  64         at most 104           52
cells removed                12         at most 12            6
start cells resized          0          (not a goal)          0
start cells moved            0          0                     0
nets rerouted                197        at most 384           192
ports, pins, pin order,      0 changes  0 beyond ``except``
outline, placement, clock
tree
placed cells                 63,833     at most 70,000
============================ ========== ===================== ==========

The ECO stage's own count (``reports/8_func_eco.txt``): 64 cells added (50
from the patch, 14 repair and hold buffers), 12 removed, 0 resized, 0 moved,
145 nets routed again by its own count and 1,182 fill cells taken out and put
back. The sign-off counts 197 rerouted nets, because it also counts nets
whose wires the router moved. The patch's 50 cells are the 8 flip-flops, 13
gates in front of them, 6 gates that rebuild bit 1 of the read mux and 23 on
the limit operands, and its report proved 10 endpoints (the changed ones and
the new flip-flops' inputs) equal to the patched synthesis and simulated all
8,215 with none different. Cells removed stand at their bound: see the
specification's Size estimate.

Worst paths before and after
----------------------------

================================ ===================== ===================== =====================
path                             before (release 1.1)  after (release 1.2)   source
================================ ===================== ===================== =====================
edge-12 compare into ``win``     +40.2 ps              +39.6 ps              flow extraction, SS
worst ``clk`` setup              +17.2 ps              +17.1 ps              flow extraction, SS
worst ``hclk`` setup             +633.8 ps             +642.9 ps             flow extraction, SS
worst hold                       +8.2 ps               +8.2 ps               flow extraction, FF
worst setup, sign-off            +25.6 ps              +25.6 ps              sign-off, SS
worst hold, sign-off             +8.0 ps               +8.0 ps               sign-off, FF
shift setup, sign-off            +711.8 ps             +711.7 ps             sign-off, SS
================================ ===================== ===================== =====================

The edge-12 path runs from ``u_coder.u_cost.push_bits[0]`` to
``u_coder.u_decision.win`` before and after; the ECO adds one gate on the
held-cost operand and the gated captured flag. The sign-off's worst setup
path is ``u_coder.u_palette.pal_index[19]`` to
``u_coder.u_cost.distortion[114]`` and its worst hold path
``u_coder.u_cost.recon[80]`` to ``u_coder.u_cost.recon[110]``, in both
releases: the ECO did not reach them.

Other figures of release 1.2: workload power 33.961 mW (release 1.1
33.950), IR drop 0.438% on VDD and 0.427% on VSS, port skew 24.4 ps, clock
skew 41.7 ps, cell area 8,700.6 um2 (8,693.3), wire 739,239 um (737,377),
56,005 synthesized cells (55,189), 33,317 timed endpoints (33,277), coverage
99.86% lines and 99.62% branches, mutants 100% and 100% of the control set.

Layout picture
--------------

``doc/images/pme_eco_layout.png`` is the ECO layout of this run with the 64
new cells ringed in yellow (``make eco-layout`` writes it as
``build/pme_eco/8_func_eco.png``).

The ECO's own checks on bad inputs
----------------------------------

After this run, each of the ECO's own checks was run once on a bad input in
the working build of commit 92fca64, and failed as it should:

* ``make eco-pins-check`` with two pins of the west edge swapped in the
  built pin order: ``ERROR: pin order west differs from doc/pins``, exit 2.
  It passed again on the restored file.
* ``make eco-cases-check`` with one bit changed in the patched copy's
  ``pattern_off/blocks.mem``: ``FAIL: differs pattern_off/blocks.mem``,
  exit 2.
* ``make eco-src`` in a scratch clone whose ``eco/rtl.patch`` had one
  context line changed: ``ERROR: eco/rtl.patch does not apply``, exit 2, and
  no ``.patched`` mark was left, so the next make starts the copy afresh.

* ``flow/eco_patch.py`` on a start netlist with one NAND2 of the register
  file (``_061724_``) swapped for a NOR2: ``2 endpoints of the patched start
  netlist differ from the patched synthesis`` (``u_regfile.ctrl_enable`` and
  ``ahb_hrdata[0]``), exit 1.
* The same with a NAND2 of the limit mux (``_070526_``) swapped: the proof
  refuted the substitution at ``win`` (``the substitution differs when these
  sources are 1: ...``), and the patch fell back to copying the whole cone of
  ``win``, 125 cells added and 72 removed, with every endpoint then equal.
  The script exits 0 there, since its result is right. The ECO's goals
  (at most 104 added and 12 removed) would fail such a layout, and release
  1.1's ``equiv`` compares the start netlist with its synthesis; neither was
  run on this bad input.

Not checked
-----------

* The SRAMs have typical-only timing views and no layout; DRC and LVS see
  them as their LEF pins, and timing, power and IR drop through them are
  estimates.
* The ECO netlist's equivalence with the patched synthesis (``equiv``) is
  proved with ``scan_en`` at 0, and the scan outputs are not compared; the
  scan chains are checked by the shift simulation, which holds them to the
  ECO's chain report.
* The comparison of the ECO netlist with the patched RTL (``rtl``) is not a
  full proof: 865 of its 19,637 compare points (the cost unit's
  ``distortion`` registers among them) rest on 20,000 random cycles, as 876
  of 19,613 do for release 1.1. The check passes with that note. The
  proof of the ECO netlist against the patched synthesis (``equiv``) has no
  such note, and synthesis reports a proof of its own from the RTL as read
  to its netlist (``logs/1_synth.log`` of the ECO's build folder); the
  sign-off does not judge that report.
* Three parts of the change are shown by no run (the specification's
  Release 1.2 runs gives them).
* Antenna rules (the kit has none).
