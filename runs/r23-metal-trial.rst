r23: release 1.4, the metal-only stage's trial and a trial sign-off
===================================================================

The patch (``flow/metal_patch.py``) and the stage (``flow/metal_eco.tcl``)
ran on release 1.3's ``6_final.odb`` of the working build (the r21 layout,
``6_final.def`` md5 3e57737c), with 4 threads, as committed in 5e20c5a. The
final database, GDS, views and picture followed by the flow's rules. The
layout was then signed off with every check but the testbench ones,
``levels``, ``goals``, ``faults`` and ``record`` (``signoff run
signoff/pme_metal.toml --only lock,logic,layout,timing,decks,rebuilt --out
build/signoff/metal_trial -j 8``, 11 minutes). The testbench checks of the
1.4 copy ran apart (``make metal-bench`` and a coverage and mutant run).

The patch
---------

The two syntheses differ in exactly two registers' next state, and the patch
found a substitution for each on its first try::

    changed registers                   2
    u_coder.u_decision.err_nbr_extra$_SDFF_PP0_
      start D net _016761_, driven by _070522_ (INVx1_ASAP7_75t_R)
      sources of the new next state 12, candidate nets 103
      spare spare_g19_and2_1 (AND2x2_ASAP7_75t_R, group g19, 21.7 um from the register):
          A=_016761_, B=metal_net_1 -> metal_net_2 -> u_coder.u_decision.err_nbr_extra$_SDFF_PP0_/D
      spare spare_g19_or2_1 (OR2x2_ASAP7_75t_R, group g19, 20.8 um from the register):
          A=_017529_, B=eco_net_1 -> metal_net_1 -> spare_g19_and2_1/B
      new D proved equal to the patched synthesis
    u_coder.u_decision.err_nbr_missing$_SDFF_PP0_
      start D net _016759_, driven by _070520_ (AND3x1_ASAP7_75t_R)
      pin _070520_/B moves from net50941 to eco_net_10 (60.5 um from its driver): proved
    whole patch
      endpoints compared by simulation    8295, 2 changed as planned

A first version of the search took ``net50951`` for ``~pattern_off``. That
net is a hold buffer's output whose only load is a scan input, so the new
logic would have hung on a chain's hold repair. The search now leaves out
nets that only scan inputs read, and takes the flip-flop's own output
``eco_net_1``.

The stage and the frozen table
------------------------------

The stage moved the pin, wired the two spares of group g19, and routed the
8 touched nets again in 2 s of detailed routing, with no router violation.
The whole stage took 11 s. The router moved one more net, ``net39502`` (a
``scan_en`` branch at x = 212 um, where ``_017529_`` has its far load and
was routed anew), from M4 to M6 over one jog.

The first frozen check, with ``except`` still empty, printed the four cells
of the change, which the configuration now lists::

    fail netlist: 4 changes: _070520_ (... B=load_slew52300.Y ..., is ... B=eco_cell_2.Y ...),
        spare_g19_and2_1 (was ... A=spare_g19_tielo_1.L B=spare_g19_tielo_1.L,
        is ... A=_070522_.Y B=spare_g19_or2_1.Y), spare_g19_or2_1 (...),
        u_coder.u_decision.err_nbr_extra$_SDFF_PP0_ (... D=_070522_.Y ..., is ... D=spare_g19_and2_1.Y ...)
    fail nets_rerouted: 9 (at most 0)

The 9 rerouted nets set the specification's estimate, and the goal is twice
it, 18. With those set, the trial gave::

    PASS  frozen       13 of 13 items passed, 114 s
            note: netlist: frozen.except allows 4 changes
    PASS  slack        39 of 39 items passed, 150 s
    PASS  rtl          7 of 7 items passed, 453 s
            note: not a full proof: 877 of 19637 compare points rest on 20000 random cycles ...
    PASS  drc          3 of 3 items passed, 680 s
            note: the deck ran on 92 of the die's 460 windows; --seed draws others
    SIGNOFF PARTIAL pme-metal (not signed off): 24 passed; not applicable: antenna;
        not run: design, bench, coverage, mutants, gatesim, levels, goals, faults, record

``base_layers``, ``placement``, ``clock_tree`` and the layers M8, M9, V7 and
V8 showed 0 changes.

Timing before and after
-----------------------

==================================== ================= =================
figure                               release 1.3 (r21) trial (r23)
==================================== ================= =================
setup at SS, ``func``                +25.6 ps          +25.6 ps
hold at FF, ``func``                 +8.0 ps           +8.0 ps
setup at SS, ``shift``               +711.7 ps         +711.7 ps
output setup at SS, ``func``         +70.6 ps          +69.0 ps
clock skew, port skew                41.7, 24.4 ps     41.7, 24.4 ps
workload power                       33.962 mW         33.963 mW
wire length                          739,553 um        739,653 um
==================================== ================= =================

The stage timed every register input and output port at both corners on the
flow's own extraction before and after (``10_metal_before_endpoints.tsv`` and
``10_metal_after_endpoints.tsv``, 13,711 endpoints). The worst setup (+17.1
ps) and hold (+8.2 ps) did not move. Hold changed by more than 0.05 ps at 602
endpoints, 242 of them worse, and every one of those but the changed register
by at most 1.3 ps:

============================================ ============ ============ ============
endpoint                                     check        before (ps)  after (ps)
============================================ ============ ============ ============
``err_nbr_extra`` D                          setup SS     528.5        485.6
``err_nbr_extra`` D                          hold FF      59.1         27.4
``err_nbr_missing`` D                        setup SS     528.0        524.5
``u_history.front[52]`` SI (``eco_net_1``)   setup SS     673.5        640.8
paths through ``eco_net_10``                 setup SS     281.0        189.9
``nbr_valid_port`` SI                        hold FF      47.3         46.0
============================================ ============ ============ ============

The port tables of the two releases' views give each port group's worst flat
slack. Every group moved by at most 1.6 ps, setup at SS and hold at FF: the
largest were ``fifo_*`` output setup (70.61 to 69.01 ps), ``blk_*`` output
setup (108.90 to 110.34 ps) and ``mode_*`` output setup (149.71 to 148.29
ps). The clock tree is unchanged, and those moves come from the extraction
around the rerouted nets.

Testbench checks of the 1.4 copy
--------------------------------

``make metal-bench`` passed lock, design (14 of 14) and bench (12 of 12
simulations, fourteen runs with two pairs chained) in 35 s. A run with
coverage and mutants gave 99.86% of lines (706 of 707) and 99.62% of
branches (262 of 263), and caught 30 of 30 and 20 of 20 mutants. No mutant of
either draw fell on the two changed terms, so five faults of our own were
tried in a scratch copy, and the new runs caught each: costs outside the
windows judged by the setting, release 1.2's missing term, release 1.2's
extra term, a window that takes in edge 0, and a window that ends at edge 5.
On release 1.2's decision unit both new chains fail, each on an ERRORS read.

The four-state reset simulation passed on releases 1.1, 1.2 and 1.4 with its
stray ``nbr_valid`` before the first block, and failed on the first of those
faults with ``ERRORS reads 0000000X after a stray nbr_valid``.

Not checked in this run
-----------------------

``design``, ``bench``, ``coverage``, ``mutants`` and ``gatesim`` did not run
in the trial sign-off (the bench ran apart, and ``gatesim`` not at all), nor
did ``levels``, ``goals``, ``faults`` and ``record``. DRC covered 92 of 460
windows. The closing run r24 runs every check.
