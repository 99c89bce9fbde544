r08: workload power of release 1.0 by group
============================================

The clean build of release 1.0 (commit 0a47416, whose stages are those of
a4c72e1, the layout of r06 and r07) was reported by group with::

    make power-groups POWER_SOURCE_DIR=/var/cache/pme-release-build/pme

with the report's scripts as committed in 1562614. The release
build was only read, and every output went to this build's own folder
(``build/pme/power``, ``build/pme/reports/power_groups.txt``).

The simulator takes the bench's workload run (``+test=workload``, ``clk`` at
0.943 ns as ``design.json`` gives it) on the final netlist ``6_final.v`` and
writes the activity of ``dut`` as SAIF. The run passed (1,024 blocks, 16.000
cycles a block) in 642 to 852 s on one thread and lasted 19,610.628 ns, the
same length as the sign-off's workload. The router's timer then reads
``6_final.odb``, the TT Liberty of every threshold with the macros' typical
views, the functional constraints with propagated clocks and the flow's own
extraction ``6_final.spef`` (the kit has one set of extraction rules). The SAIF
annotates all 331,028 connected pins. Each cell's power is added into the
timer's groups, and the groups must add up to its ``report_power`` figures or
the report stops. Four runs gave the same SAIF byte for byte.

Power by group
--------------

============================= ======= ========= ========= ======= =======
group                         cells   internal  switching leakage total
                                      (mW)      (mW)      (mW)    (mW)
============================= ======= ========= ========= ======= =======
clock tree                    426     1.250     1.101     0.028   2.379
registers                     6,489   1.446     0.147     0.051   1.644
combinational                 74,891  0.972     2.100     0.134   3.206
macros, Liberty               18      51.457    0.020     2.320   53.798
cells and macros              81,824  55.126    3.368     2.533   61.027
macros, estimate              18                                  22.800
total                                                             83.827
============================= ======= ========= ========= ======= =======

The clock tree is the 367 tree buffers and 18 SRAM clock buffers (2.322 mW)
and 41 clock gates (0.057 mW). The report takes every cell whole, so the
registers' clock pins count with the registers. The cells of the report add
up to the placed cells of the specification's Planned size, 81,806, and the
groups by origin match its layout additions exactly. From
``build/pme/reports/power_groups.txt``::

    Combinational logic by origin
      synthesized                       59,797     0.722     0.870     0.088     1.680    2.8%
      repair buffers and rebuilt gates  12,018     0.161     1.086     0.046     1.293    2.1%
      hold buffers                       2,247     0.068     0.073     0.000     0.142    0.2%
      port buffers                         829     0.020     0.071     0.000     0.092    0.2%

    Registers by unit
      u_pixel_in                           177     0.241     0.009     0.000     0.250    0.4%
      u_line_store                       1,059     0.205     0.031     0.013     0.249    0.4%
      u_status_cdc                         152     0.188     0.001     0.000     0.189    0.3%
      u_coder.u_matcher                  1,332     0.132     0.032     0.008     0.172    0.3%
      u_coder.u_palette                    887     0.111     0.028     0.020     0.159    0.3%
      u_coder.u_cost                     1,103     0.103     0.015     0.006     0.124    0.2%

Against the sign-off
--------------------

============================= =============== ===============
figure (mW)                   this report     r06 sign-off
============================= =============== ===============
clock tree                    2.379           2.374
registers                     1.644           1.634
combinational                 3.206           3.117
macros with the estimate      76.598          76.590
internal                      55.126          55.120
switching                     3.368           3.258
leakage                       2.533           2.537
total                         83.83           83.72
============================= =============== ===============

The sign-off's 83.7 mW counts the macros' power twice. Its power check adds the
specification's estimate from the locked limits (1.2 mW for each
``fakeram_256x64`` and 1.8 mW for each ``fakeram7_64x256``, 22.8 mW in all,
the memory release's figures under Static IR drop) to the power that the
macros' own Liberty gives. That Liberty power is 53.8 mW, almost all of it the
clock pin's internal energy. The kit's fake SRAM views charge 1.345 pJ on
each clock edge, enabled or not, which is 2.85 mW a macro at 1.06 GHz, and
128.9 uW of leakage. The standard cells take 7.23 mW of the total. The report
gives the Liberty part and the estimate on lines of their own, so either
reading of the macro power can be taken from it.

The remaining 0.11 mW (0.13%) is in the switching power. For a comparison
only, the same script was run once with the sign-off's own TT extraction of
r06 in place of ``6_final.spef``. It gave 60.935 mW against the 60.916 mW
that the sign-off's instance table adds up to, so about 0.09 mW comes from
the flow's extraction and 0.02 mW from the activity. The flow's extraction
gives 155.0 pF on all nets together and the sign-off's 142.0 pF. The
sign-off counts its transitions in its own simulation with its own cell
models, and this report takes the simulator's SAIF with the kit's models.

What the recovery can move
--------------------------

The datapath sharing (two palette colors a cycle in the matcher, one
distortion per pixel in the cost unit) and the cuts of layout repair and scan
hold buffers reach only the cells. The macros' Liberty power is 88% of the
report, and almost all of it is the clock pins of the 18 SRAMs, which are
clocked on every edge whether they are selected or not. A line-store macro is
selected on about one edge in sixteen and a FIFO macro less often, so a clock
gate in front of each macro, enabled by its chip enable, reaches most of the
53.8 mW. The specification's 22.8 mW estimate is a fixed figure of the limits
and no change of the design moves it.

=============== ========= ==================================================
group           mW        moved by the recovery
=============== ========= ==================================================
macros          76.60     the Liberty part (53.8 mW) by SRAM clock gates,
                          about 48 mW at the workload's selection rate; the
                          22.8 mW estimate not at all
clock tree      2.38      little, the tree to the gates stays; the SRAM
                          clock buffers become the SRAM clock gates
registers       1.64      the matcher's share of 0.17 mW, in part
combinational   3.21      repair 1.29 and hold buffers 0.14, at most
leakage         2.53      cells' 0.21 mW in proportion to cells removed
=============== ========= ==================================================

The registers' power is mostly the clock pins of registers that are clocked
every cycle. The 177 registers of the pixel input take 0.25 mW, while the
matcher's 1,332 take 0.17 mW and the cost unit's 1,103 take 0.12 mW, because
their gates open once a block. Fewer distance registers therefore save
little. A datapath shared over more cycles does the same distance and
distortion sums for each block, so we expect its switching to stay about the
same and only the leakage of the removed cells to go (0.09 mW for all 59,797
synthesized gates). The repair buffers and rebuilt gates (1.29 mW) and the
hold buffers (0.14 mW for all 2,247, of which 1,313 sit on scan links) are
what the cuts of layout repair and scan hold buffers can reach. The port
buffers stay. Without the SRAM clock gates the recovery would reach at most
about 1.6 mW of the 83.8 mW.

Planned size
------------

The cell counts below are copied from Planned size, under Derived sizes and
margins in the limavady-pme specification (run r06, ``HISTORY_DEPTH`` 16).

========================= ========= ============ ===========
unit                      registers cells, apart cells, flat
========================= ========= ============ ===========
pixel input               177       550          438
line store control        1,059     2,665        1,694
block former              109       381          287
palette                   887       23,360       22,441
matcher                   1,332     19,502       17,472
history                   943       7,255        6,706
coder stage sequence      12        59           1,130
cost                      1,103     15,674       14,043
decision                  48        249          231
FIFO control              434       1,381        1,384
AHB slave                 14        113          39
register file             120       480          409
configuration crossing    93        292          240
status crossing           146       652          494
two-flop synchronizers    10        20           16
reset synchronizer        2         7            3
top level                 0         23           990
sum of units              6,489     72,663       68,017
========================= ========= ============ ===========

=================================== ========
change from synthesis               cells
=================================== ========
synthesized netlist                 68,017
scan swap and resizing              0
removed buffers and inverters       -1,041
removed gates                       -828
tie cells                           +179
port buffers                        +829
slew repair buffers                 +181
repair buffers and inverters        +10,845
gates of rebuilt logic              +992
clock tree buffers and inverters    +367
SRAM clock buffers                  +18
hold buffers                        +2,247
placed cells                        81,806
=================================== ========

The report's registers by unit put the two-flop synchronizers with their
crossing (97 and 152 registers against 93 and 146).

Failures and what was not checked
---------------------------------

The first SAIF left out every net and cell whose name starts with an
underscore, which is every synthesized gate and most nets, and annotated
21.02% of the pins. With defaults on the rest it gave 65.4 mW from Liberty, with 7.6 mW
in combinational logic against 3.2 mW. The report now stops below 95%::

    report_power_groups: ERROR: only 21.02% of the connected pins have activity from the SAIF, below 95%

A missing netlist stops the activity run, and a netlist with the
``mode_pattern`` port buffer cut off failed the bench at 11.3 ns and left no
SAIF. A scratch copy of the sign-off configuration that names another power
workload stopped it as well, since the report follows only the default run. ``scripts/selftest_checks.sh`` holds eight cases of the report on a
small layout, among them a missing SAIF, a SAIF of the ports alone, a SAIF of
another scope and a table without the macro group, and passed with all 55
cases.

Not checked: glitch power (the activity comes from a run without delays, as
in the sign-off), the fake SRAMs' power, which rests on the kit's placeholder
views and the memory release's estimate, and the split of the 1.68 mW of
synthesized logic by unit, because the flat netlist names no unit for a gate.
The registers' clock pins are not split from the registers, and the hold
buffers on scan links are not split from those at the SRAM inputs. Only the
one workload run with one seed was simulated. The difference between the
flow's extraction and the sign-off's was not traced further, and the
sign-off itself was not run again.
