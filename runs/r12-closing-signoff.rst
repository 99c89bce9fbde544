r12: release 1.1, closing whole sign-off from a clean checkout
==============================================================

A clean clone of commit f54dd6d with an empty build folder was built by
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 SIGNOFF_DIR=build/signoff/r12``:
every stage from synthesis to GDS and views (about 8 minutes on 4 threads),
the whole sign-off with ``--record`` (35 minutes at 8 jobs), the project's own
checks on the final layout and the reading of the committed views. All of
them passed. The recorded figures were committed as cab98b6. The RTL is frozen
at 24289b7 and ``HISTORY_DEPTH`` is 16. The clean build's ``6_final.def`` has
the same checksum (6dabcb91) as the working build of the same inputs.

The run before it, r11 (a clean clone of 507998d), failed ``slack`` only:
15 input paths of the pixel port missed hold at FF by up to 4.5 ps
(``pix_data[12]`` to ``u_pixel_in.in_data[12]``). The sign-off counts the
port budgets from the reference pin whose arrival is nearest the registers'
mean, measured on the extracted tree. The flow's ECO round read the
constraints before it read its extraction, so it measured the mean on the
tree without wires, picked a pin about 15 ps later at the fast corner, and
saw that hold as met. The ECO round and the final report now read the
constraints again after the extraction (f2824ae). The ECO then inserted 69
hold buffers, and a check of the working build with ``--only slack`` passed
before r12 was started. r11 was stopped after its timing checks. Everything
else it had run had passed.

Report excerpt
--------------

::

    PASS  rebuilt      6 of 6 items passed
    PASS  lock         3 of 3 items passed
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        39 of 39 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        5 of 5 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, levels, faults, record
    check_floorplan: PASS: starting utilization 52.0% (placed 87.8%), core 457.54 x 91.53 um = 4.999:1,
      width set by the area (row 439.62 um, from the area 457.60 um), 16+2 macros N/FN flush north
      in bus order, halo 2 um clear, 866 pins on their sides, 16 chains (185 hclk, clk 368-369 flops)
    check_withdrawn_macro: PASS: no fakeram_256x128 in 8 file(s) (DEF, GDS, netlist)
    check_vt_share: PASS: SLVT 11216 of 61988 cells = 18.1% (limit 32%), 2369 taps and fill and 18 macros not counted
    SCAN-SHIFT PASS (6416 bits over 16 chains)
    read_views: PASS: views read by openroad, sta and KLayout

The goals are the throughput, the two latencies (3 and 13 cycles), the die
area (43,069 um2, at most 47,000) and the placed cells (63,781, at most
70,000).

Figures against release 1.0
---------------------------

============================== ================ ================
figure                         r06 (1.0)        r12 (1.1)
============================== ================ ================
setup slack, func SS           +14.0 ps         +25.6 ps
hold slack, FF                 +8.6 ps          +8.0 ps
setup slack, shift SS          +697 ps          +712 ps
clock latency, skew            253 ps, 38.1 ps  240 ps, 41.7 ps
port skew                      22.6 ps          24.4 ps
read to bus, bus to commit     1, 13 cycles     3, 13 cycles
synthesized cells              68,017           55,189
placed cells                   81,806           63,781
cell area                      10,785 um2       8,693 um2
die                            478.44 x 97.20   459.70 x 93.69
utilization                    55.7%            55.2%
wire length                    832 mm           737 mm
IR drop VDD / VSS              1.08% / 0.75%    0.44% / 0.43%
workload power                 83.7 mW          33.95 mW
timed endpoints                37,086           33,277
exceptions                     19               19
coverage, lines / branches     99.9% / 99.6%    99.9% / 99.6%
mutants, general / control     28/30, 20/20     30/30, 20/20
DRC markers                    0                0
============================== ================ ================

The power and the IR drop fell with the SRAM clock gates. The sign-off's
power figure holds the specification's 22.8 mW SRAM estimate, so 11.2 mW
of the 33.95 mW comes from the cells' and SRAMs' views.

Power by group
--------------

``make power-groups`` on the same layout (the working build, whose DEF is
identical), against r08 on release 1.0:

============================= ========== ==========
group (mW)                    r08 (1.0)  1.1
============================= ========== ==========
clock tree                    2.379      1.687
registers                     1.644      1.634
combinational                 3.206      3.047
macros, Liberty               53.798     4.890
cells and macros              61.027     11.258
macros, estimate              22.800     22.800
total                         83.83      34.06
============================= ========== ==========

The macros' Liberty power is now mostly leakage (2.32 mW) and the clock
edges that the gates pass. The clock tree has 277 tree buffers against 367,
and its 18 SRAM clock buffers, which now stand behind the gates, switch only
at the edges that the gates pass. Registers and logic changed little: the shared datapath does
the same sums a block, over more cycles, as r08 expected. The report's total
is 0.11 mW above the sign-off's, as in r08, from the flow's extraction.

Cells by unit and by layout addition
------------------------------------

``make size`` on r12's synthesis inputs and layout (units kept apart; the
specification's Planned size has every unit):

======================== ========== ========== ========== ==========
unit                     cells 1.0  cells 1.1  regs 1.0   regs 1.1
======================== ========== ========== ========== ==========
palette                  23,360     23,387     887        887
matcher                  19,502     10,924     1,332      760
cost                     15,674     9,542      1,103      895
history                  7,255      7,364      943        943
other units              6,872      6,900      2,224      2,230
all units                72,663     58,117     6,489      5,715
flat synthesis           68,017     55,189     6,489      5,715
======================== ========== ========== ========== ==========

================================= ========== ==========
layout addition                   r06 (1.0)  r12 (1.1)
================================= ========== ==========
port buffers                      829        838
slew and capacitance repair       181        2,424
repair buffers and inverters      10,845     3,586
gates of rebuilt logic            992        1,464
clock tree buffers                367        277
SRAM clock buffers                18         18
hold buffers, all                 2,247      1,240
hold buffers on scan links only   1,313      76
hold buffers at SRAM inputs       865        492
tie cells                         179        177
removed cells                     -1,869     -1,432
placed cells                      81,806     63,781
================================= ========== ==========

Worst paths by class
--------------------

From the sign-off's own reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``):

======= ============================================ ============================================ ==========================
slack   start                                        end                                          class
======= ============================================ ============================================ ==========================
+25.6   ``u_coder.u_palette.pal_index[19]``          ``u_coder.u_cost.distortion[114]``           setup SS, index to edge 9
+26.8   ``u_coder.stage_q[4]``                       ``u_coder.u_matcher.distance[227]``          setup SS, pair select
+8.0    ``u_coder.u_cost.recon[80]``                 ``u_coder.u_cost.recon[110]``                hold FF, scan link
+9.0    ``u_line_store.wdata_q[54]``                 ``u_line_store.wdata_q[24]``                 hold FF, scan link
+11.1   ``ahb_haddr[7]``                             ``u_ahb_slave.data_addr[5]``                 hold FF, AHB input
+84.5   ``rst_n``                                    ``fifo_valid``                               reset AND bound
+712    ``u_status_cdc.snapshot[47]``                ``u_regfile.blocks[7]``                      shift SS, crossing bound
======= ============================================ ============================================ ==========================

What limits the next step: setup is held by the two stages that the sharing
made, the edge-9 distortion (the pixel's index selects its color's
reconstruction, then the pixel distance) and the matcher's distance stage
behind the color-pair select, which ``stage_q[4]`` drives into 60 muxes.
Registering the pair's colors one edge earlier would take the select off the
distance path. Hold is held at the 8 ps uncertainty by scan links and the
AHB inputs, as in release 1.0. The cell count is held by the palette and the
cost unit (see the specification's Planned size).

Not run: antenna rules (the kit has none), glitch power, and flat timing
through a parent.
