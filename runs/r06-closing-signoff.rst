r06: closing whole sign-off from a clean checkout
=================================================

A clean clone of commit 0a47416 with an empty build folder was built by
``make signoff SIGNOFF_FLAGS=--record``: every stage from synthesis to GDS
and views, 12 minutes on 4 threads. Its whole sign-off failed only ``sdc``,
because the shift-mode budgets of the functional ports had no
``[[timing.port]]`` entry (see below). Commit a4c72e1 added the entries to
``signoff/pme.toml`` and changed nothing else. In the same clone, pulled to
a4c72e1, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_DIR=build/signoff/r06``
found every stage's inputs unchanged, rebuilt nothing, and ran the whole
sign-off with ``--record`` (80 minutes on 4 cores, beside other runs), the
project's own checks on the final layout and the reading of the committed
views. All of them passed. The RTL is unchanged since its freeze at 596558f
and ``HISTORY_DEPTH`` is 16. The recorded figures were committed as ff32790.

The layout is the same in every build of this flow: the clean build's
``6_final.def`` has the same checksum (f1af11d5) as two other builds of the
same inputs on this machine.

Changes since r05
-----------------

The shift-mode constraints were too kind. Every port, ``scan_in`` and
``scan_out`` included, was bounded like an asynchronous input with no hold
check, and ``scan_en`` was held by case analysis, so the hold of each chain's
first flop, the path to ``scan_out`` against the tester's strobe and the
arrival of ``scan_en`` at every ``SE`` pin were timed nowhere. The
specification now gives the tester's timing (inputs change 0.5 to 1.5 ns
after the shift edge, ``scan_out`` is strobed at 8.0 ns), counted like every
port budget from the mean clock arrival, and ``signoff/pme.toml`` holds the
scan ports to it.

Timing ``scan_en`` found three more faults, each fixed before this run:

* The ``scan_en`` port drove an inverter chain with no buffer of its own
  (``electrical``: "1 ports meet logic with no buffer or pad between:
  scan_en"), because the placement stage buffers only ports that are not
  under case analysis. Placement now lifts the case while it buffers the
  ports. This changed the placement's repair, and the layout with it.
* With its input delay on ``hclk``, ``scan_en`` met the 943 ps bound between
  the clocks on its way to the ``clk`` flops and missed it by 2.23 ns. The
  tester launches it on the edge that both clocks share in shift mode, so the
  bound now starts at the registers.
* With ``scan_en`` free, the capture paths from the functional inputs reach
  registers, and bounded like asynchronous inputs they showed in
  ``crossings`` as 365 unlisted crossings. These ports now keep their
  functional budgets in shift mode.

A first timing run with the scan ports timed against the clock pin passed,
but the lock check refused ``against = "pin"`` in an unlocked file, because
the locked limits count every budget from the mean clock arrival. The scan
ports now take ``at_mean_arrival`` like the rest. With the functional ports
clocked in shift mode, the ``sdc`` check then wanted a budget for each of
their delays in that mode, so ``signoff/pme.toml`` repeats the locked
functional budgets for shift mode.

Report excerpt
--------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_DIR=build/signoff/r06``::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      6 of 6 items passed
    PASS  crossings    9 of 9 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, levels, faults, record
    check_floorplan: PASS: starting utilization 52.0% (placed 90.7%), core 476.28 x 95.04 um = 5.011:1,
      16+2 macros N/FN flush north in bus order, halo 2 um clear, 866 pins on their sides,
      16 chains (185 hclk, clk 419-420 flops)
    check_withdrawn_macro: PASS: no fakeram_256x128 in 8 file(s) (DEF, GDS, netlist)
    check_vt_share: PASS: SLVT 16195 of 79133 cells = 20.5% (limit 32%)
    SCAN-SHIFT PASS (7232 bits over 16 chains)
    read_views: PASS: views read by openroad, sta and KLayout

The goals are the throughput (16 cycles a block), the two latencies (1 and
13 cycles) and the die area of the frozen outline, 46,504 um2 against 46,000
to 47,000. The SLVT check reads the placed DEF (``make checks`` holds it to
placement), and the sign-off's ``size`` check counts 67,930 synthesized cells
with buffers and ties aside.

Figures against r05
-------------------

============================== ================ ================
figure                         r05              r06
============================== ================ ================
setup slack, func SS           +20.1 ps         +14.0 ps
hold slack, FF                 +8.3 ps          +8.6 ps
setup slack, shift SS          +227 ps          +697 ps
hold slack, shift FF           +8.3 ps          +8.6 ps
clock latency, skew            237 ps, 32.5 ps  253 ps, 38.1 ps
port skew                      11.4 ps          22.6 ps
clock slew                     30.1 ps          29.4 ps
placed cells                   82,673           81,806
cell area                      10,833 um2       10,785 um2
utilization                    55.8%            55.7%
wire length                    815 mm           832 mm
IR drop VDD / VSS              1.08% / 0.75%    1.08% / 0.75%
power                          83.5 mW          83.7 mW
timed endpoints                30,563           37,086
exceptions                     24               19
DRC markers                    0                0
============================== ================ ================

The layout changed with the ``scan_en`` port buffer, because the placement's
repair then took another course. Shift setup in r05 was the ``scan_out``
bound of one functional period, and in r06 it is the 943 ps bound between
the clocks. The timed endpoints grew because every scan input and ``SE`` pin
is now timed in shift mode, and the exceptions fell because the functional
ports in shift mode no longer need a bound and a false hold path each.

Worst paths by class
--------------------

The paths below come from the sign-off's own reports (``timing/MODE/CORNER/
setup.rpt`` and ``hold.rpt``, five paths a group). The scan ports, ``scan_en``
and the five smallest slew and capacitance margins come from
``scripts/report_worst.tcl`` on the run's own layout database and
extraction, since the sign-off's electrical reports give only the worst pin.

Setup at SS, functional mode:

======= =========================================== ============================================== =============================
slack   start                                       end                                            stage
======= =========================================== ============================================== =============================
+14.0   ``u_coder.u_palette.pal_index[13]``         ``u_coder.u_cost.reuse_distortion[83]``        palette result to cost
+14.1   ``u_coder.u_palette.pal_index[9]``          ``u_coder.u_cost.new_distortion[55]``          palette result to cost
+15.6   ``u_coder.u_palette.pal_colors[81]``        ``u_coder.u_matcher.distance[574]``            palette result to matcher
+16.0   ``u_coder.u_palette.pal_colors[81]``        ``u_coder.u_matcher.distance[524]``            palette result to matcher
+16.3   ``fifo_ready`` (port, 380 ps budget)        ``u_fifo.level[7]``                            FIFO interface
======= =========================================== ============================================== =============================

The palette's result registers feed the distortion sums of the cost unit and
the distance stage of the matcher, which compares each color with all 16
history entries, so each register drives a wide fan-out across the coder. For
a faster grade we would first duplicate ``pal_colors`` and ``pal_index`` per
consumer group, to cut the fan-out and the wire, and then move the
distortion's first adder level back into the palette's last stage. The
history loop has one cycle to spare (13 of 14 from bus to commit), so one
more stage there is possible. ``fifo_ready`` passes a few gates before its
first flop, and a registered ready with a skid entry would remove it from the
list.

Hold at FF, functional mode:

======= ============================================ ================================================== ==========
slack   start                                        end                                                class
======= ============================================ ================================================== ==========
+8.6    ``u_coder.u_palette.same[1]``                ``u_coder.u_palette.same[15]`` (SI)                scan link
+8.7    ``u_coder.u_palette.level_reciprocal[33]``   ``u_coder.u_palette.level_reciprocal[19]`` (SI)    scan link
+8.9    ``u_coder.u_palette.level_sum[87]``          ``u_coder.u_palette.level_sum[92]`` (SI)           scan link
+9.0    ``u_coder.u_matcher.best_colors[76]``        ``u_coder.u_matcher.best_colors[104]`` (SI)        scan link
+9.0    ``u_line_store.blk_pixels[44]``              ``u_line_store.blk_pixels[50]`` (SI)               scan link
======= ============================================ ================================================== ==========

All five are scan links between neighbouring flops, whose scan input is
timed in every mode. They sit at the flow's hold margin, which is what the
repair aims for. Hold does not depend on the clock period, so a faster grade
changes nothing here. The first thing to try for more margin is to order each
chain by clock arrival as well as by place, so that a link never runs from a
late leaf to an early one.

Shift mode:

============================ ================ ===================================================================
check                        slack            worst path
============================ ================ ===================================================================
setup, SS                    +696.9 ps        ``u_status_cdc.snapshot[2]`` to ``u_regfile.fifo_level[2]``, the
                                              943 ps bound between the clocks
hold, FF                     +8.6 ps          the scan link ``same[1]`` to ``same[15]``, as in functional mode
``scan_in`` hold, FF         +472.0 ps        ``scan_in`` to the first flop of chain 1 (``blk_data[33]``)
``scan_in`` setup, SS        +8,070.8 ps      to ``u_coder.u_matcher.distance[294]``
``scan_out`` setup, SS       +6,726.4 ps      chain 13's last flop ``u_coder.u_history.source[106]``
``scan_out`` hold, FF        +68.2 ps         chain 0 (``hclk``)
``scan_en`` setup, SS        +6,757.5 ps      to ``u_coder.u_matcher.distance[22]`` (SE)
``scan_en`` hold, FF         +430.6 ps        to ``u_line_store.blk_data[11]`` (SE)
============================ ================ ===================================================================

Shift setup is bound by the functional crossings' 943 ps limit, which is a
design rule and not a shift requirement. ``scan_en`` crosses the block
through a chain of about fifteen repair inverters and buffers (about
1.6 ns at SS), which
would be the first thing to rebuild as a balanced tree if shift ran faster.

Slew and capacitance margins, SS, functional mode (the limit is 320 ps and
23.04 fF):

========================================================= ========= ============================ =========
slew at pin                                                margin    capacitance at pin           margin
========================================================= ========= ============================ =========
``rebuffer5722/Y``                                         72.7 ps   ``_099279_/Y``               10.28 fF
``u_coder.u_history.u_match_gate.u_icg/ENA``               77.5 ps   ``_099986_/Y``               14.10 fF
``rebuffer5821/Y``                                         77.7 ps   ``_132708_/Y``               16.29 fF
``u_coder.u_history.entry[1].color[23]`` (SE)              77.9 ps   ``_129097_/Y``               18.01 fF
``rebuffer224/A``                                          77.9 ps   ``_118333_/Y``               18.03 fF
========================================================= ========= ============================ =========

The slew margins are set by the repair's slew margin on long nets of the
history's match enable and the ``scan_en`` chain. A faster grade would first
tighten that margin, since slow edges add delay on the paths above.

Hand-off views
--------------

The ``rebuilt`` check found all six committed views equal to the ones that
this build wrote. ``make read-views`` read them afresh:

=============== ========= ================= ==============
interface       budget    setup, SS         hold, FF
=============== ========= ================= ==============
``pix_`` in     425 ps    +159.3 ps         +37.9 ps
``pix_`` out    425 ps    +75.9 ps          +151.8 ps
``blk_`` out    470 ps    +85.8 ps          +63.3 ps
``nbr_`` in     520 ps    +165.8 ps         +30.2 ps
``mode_`` out   380 ps    +152.6 ps         +145.9 ps
``fifo_`` in    380 ps    +51.6 ps          +49.2 ps
``fifo_`` out   380 ps    +141.4 ps         +58.7 ps
``ahb_`` in     1.25 ns   +912.0 ps         +13.8 ps
``ahb_`` out    1.25 ns   +684.5 ps         +60.8 ps
``hresetn``     1.25 ns   +837.5 ps         +38.2 ps
=============== ========= ================= ==============

The parent takes the mean clock arrival midway between the model's shortest
and longest tree paths (240.4 ps for ``clk`` at SS, against 252.7 ps measured
by the sign-off). The GDS's top cell is ``pme``, exactly 478.44 x 97.2 um as
the LEF gives, with 42 layers, and both SDC files were read in full with
``check_setup -verbose`` clean. Read through the models, the inputs show up to
about 30 ps more slack than in the sign-off's flat timing (compared on the
layout of r05, ``views/README.rst``), so a parent should keep that much in
hand. The parent times functional mode only, and the 23 AHB-Lite input bits
that the block never reads have no arc.

Continuous integration
----------------------

The CI of commit e6cf1ac runs ``make test`` and ``make ci-flow`` side by
side (``make -j 3 --output-sync=target --keep-going ci``, three jobs of at most
four threads). A clean clone of 963fa2b with that change applied passed in
635 s (10.6 minutes) with an empty HOME, with the load of other sign-off runs
on the machine (load average 11.7 at the start), against about 23 minutes for
the sequential CI. The bench with coverage and mutants took 505 s and the
early sign-off, the longest path of the flow side, ended at 635 s. A failure
on either side was seen to end CI with exit 2 in two trial clones. A clean
clone of f1cc426, the commit after this run, then passed the same CI in 804 s
(13.4 minutes) with an empty HOME, while the release run of r07 used four
cores beside it (load average 7.1 at the start, 6.9 at the end). Its bench
with coverage and mutants took 587 s and its early sign-off 509 s after
placement.

Not checked
-----------

The SRAMs have no layout, so DRC and LVS see them as their LEF pins, and
timing, power and IR drop through them rest on typical-only views and the
specification's power figures, so they are estimates. Antenna rules are
N/A (the kit has none), and nothing is frozen or planted as a fault.
