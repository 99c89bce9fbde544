r20: timing models that read the ports as the flat sign-off does
=================================================================

We measured how release 1.2's hand-off models read the block's ports against
the flat sign-off timing of the same layout, found what makes them differ, and
wrote the models again with ``flow/timing_model.tcl``, the writer of release
1.3. Everything ran on release 1.2's layout of the working build (the r17
build of 890e5ac, ``6_final.def`` md5 37901d7f), with 4 threads a session.

Flat timing
-----------

``signoff run signoff/pme_eco.toml --only timing --out build/models/signoff_timing
-j 4`` took 630 s and passed every timing check::

    PASS  slack        39 of 39 items passed, 319 s
    PASS  clocks       16 of 16 items passed, 629 s
    figures: period_ns=0.943 setup_slack_ns=0.025619 hold_slack_ns=0.008001 ...
    SIGNOFF PARTIAL pme-eco (not signed off): 8 passed; not run: lock, design, ...

An OpenROAD session on the run's own database and SPEF, with
``constraints/pme_func.sdc`` as it is, gave the worst slack of each interface
(the first column of the table below). It equals the endpoint figures of the
run's ``timing/func/SS/sta.tsv`` and ``FF/sta.tsv`` (``fifo_ready`` 0.062934 ns,
``ahb_haddr[7]`` 0.011100 ns). The sign-off's ``mean_clock_arrival`` in that
session gave ``clk`` 240.38 ps and ``hclk`` 83.58 ps at SS, 159.16 and 54.44 ps
at FF.

The same session on ``6_final.def`` with the flow's extraction
(``build/pme_eco/6_final.spef``, made by the router) read the interfaces up
to 13.6 ps away from the sign-off (``blk_*`` output setup 95.39 against
108.96 ps) and ``fifo_ready`` 6.8 ps better. That extraction has 8.7% more
wire capacitance (143.1 against 131.7 pF over all nets). OpenROAD's own
extraction of the DEF with the kit's via resistances (``setRC.tcl``) gave
the sign-off's figures and mean arrivals exactly, for every interface at
both corners, and ``flow/port_timing.tcl`` now does that.

Cause
-----

The models of ``flow/views.tcl`` were read four ways with a scratch copy of
``scripts/read_views_timing.tcl`` (reference midway between the tree paths or
at the sign-off mean, with and without the 5% derates). Against the flat
sign-off timing, the parts add up as follows (ps, a positive figure reads the
model better than flat):

=============== ========= ========= ========= ========== ============ =========
interface       as read   midpoint  no parent reference  extraction   after
                today     reference derates   register   and arcs     r20
=============== ========= ========= ========= ========== ============ =========
SS setup
``pix_*`` in    +11.6     +3.5      +1.8      +18.9      -12.6        -2.2
``nbr_*`` in    +23.2     +3.5      +1.0      +18.9      -0.3         -0.1
``fifo_*`` in   +27.1     +3.5      +0.5      +18.9      +4.1         +0.1
``ahb_*`` in    +0.7      -0.2      +0.7      +7.8       -7.7         -0.5
``hresetn``     +3.8      -0.2      +0.6      +7.8       -4.3         -0.3
``pix_*`` out   +0.1      -3.5      +32.1     -18.9      -9.5         -4.9
``blk_*`` out   -8.4      -3.5      +29.0     -18.9      -14.9        -4.1
``mode_*`` out  +6.5      -3.5      +30.7     -18.9      -1.8         -5.0
``fifo_*`` out  +7.4      -3.5      +34.6     -18.9      -4.8         -4.8
``ahb_*`` out   +13.7     +0.2      +31.6     -7.8       -10.3        -0.4
FF hold
``pix_*`` in    +15.9     -0.8      +0.8      +11.5      +4.5         +1.4
``nbr_*`` in    +17.1     -0.8      +0.3      +11.5      +6.1         -0.1
``fifo_*`` in   +8.3      -0.8      +0.3      +11.5      -2.7         -0.9
``ahb_*`` in    +4.8      +0.0      +0.3      +4.4       +0.0         -0.2
``hresetn``     +2.4      +0.0      +0.3      +4.4       -2.4         -2.2
``pix_*`` out   +8.1      +0.8      +15.6     -11.5      +3.2         -0.1
``blk_*`` out   -0.6      +0.8      +11.3     -11.5      -1.2         -0.1
``mode_*`` out  -2.1      +0.8      +12.3     -11.5      -3.7         +0.0
``fifo_*`` out  -2.1      +0.8      +11.8     -11.5      -3.2         +0.1
``ahb_*`` out   +2.0      -0.1      +6.0      -4.4       +0.5         +0.0
=============== ========= ========= ========= ========== ============ =========

The largest part is the reference register. The sign-off counts each budget
from the register that ``at_mean_arrival`` names, and it takes that register's
late arrival for a max delay and its early arrival for a min delay, outputs
too. At SS the ``clk`` register (``u_coder.u_cost.push_bits[5]``) arrives at
221.47 ps early and 259.31 ps late, 18.9 ps on either side of the mean, so the
flat timing gives every input 18.9 ps less setup slack and every output 18.9
ps more than a parent that counts from the mean. That is the block's own OCV on
its reference clock path, which no derate in the parent reaches.

The reader's midpoint (236.8 ps against the mean's 240.38 at SS) moves
``clk`` inputs by 3.5 ps on this layout, against 12.3 ps on release 1.0.
The models' check arcs already hold the derates and their delay arcs do not
(the router writes them so: the arcs of two models written with and without
derates differ only in the checks), so nothing is counted twice. Read without
the parent's derates, the outputs miss the late derate of their launch and
data paths, 29 to 35 ps at SS. The extraction column is mostly the router's
extraction under the old models. What is left after the fix is the router's
delay calculation (its ``blk_valid`` launch path is 3.8 ps longer than
OpenSTA's on the same SPEF, 608.10 against 604.33 ps) and the tables'
interpolation.

Fix
---

``flow/timing_model.tcl`` extracts and times the layout flat in OpenROAD
(``flow/port_timing.tcl``), writes the flat table and each clock's mean
arrival, writes the model twice in the router and lets
``flow/timing_model.py`` take the check arcs from the derated one and the
delay arcs from the other, with the reference offsets added. For the run::

    VIEW_PART=slow DESIGN=pme BUILD_DIR=build/pme_eco REPORT_DIR=build/models/reports THREADS=4 \
        VIEW_DIR=build/models/views VIEW_SDC=build/pme_eco/views/pme_views.sdc FUNC_SDC=constraints/pme_func.sdc \
        VIEW_HEADER='generated by make views from the routed layout; do not edit' (and the kit's settings) \
        $PNR_RUN flow/timing_model.tcl

and the same with ``VIEW_PART=fast``, both at once in 2.2 minutes, where
``PNR_RUN`` is the router's command of ``tools/tools.mk``::

    port_timing: slow clk: mean clock arrival 240.38 ps, reference register u_coder.u_cost.push_bits[5]$_DFF_P_/CLK 18.92 ps later, 18.91 ps earlier
    port_timing: fast clk: mean clock arrival 159.16 ps, reference register u_coder.u_palette.same[65]$_DFF_P_/CLK 11.47 ps later, 11.46 ps earlier
    timing_model: clk: 1526 check and clock-to-output groups take the offsets 18.92 ps late and 18.91 ps early

``scripts/read_views.sh --views build/models/views --budgets signoff/pme_eco.toml``
with release 1.2's GDS and netlist passed, timing, bounds, GDS and both SDC
files. The bounds at SS::

    read_views_bounds: interface   clock  flat ps  model ps  difference
    read_views_bounds: pix_* in    clk     202.63    200.48       -2.15
    read_views_bounds: blk_* out   clk     108.96    104.89       -4.07
    read_views_bounds: fifo_* in   clk      62.93     63.03       +0.10
    read_views_bounds: PASS: slow setup, every interface within +5 and -15 ps of the flat timing

Before and after
----------------

Flat is the sign-off, which the new writer's table equals. Before is the
committed model of ``views/release-1.2`` read as ``make read-views`` reads it
(midpoint, no derates), and before with mean is the same model with the
sign-off mean and the derates. After is the new model through the new reader.

=============== ========= ========= ========= ========= ========== ==========
interface       flat      before    before,   after     before     after
                                    mean                less flat  less flat
=============== ========= ========= ========= ========= ========== ==========
SS setup
``pix_*`` in    202.63    214.23    208.94    200.48    +11.60     -2.15
``pix_*`` out   83.71     83.77     55.25     78.80     +0.06      -4.91
``blk_*`` out   108.96    100.52    75.10     104.89    -8.44      -4.07
``nbr_*`` in    169.11    192.27    187.78    168.98    +23.16     -0.13
``mode_*`` out  149.74    156.19    129.05    144.78    +6.45      -4.96
``fifo_*`` in   62.93     90.01     85.96     63.03     +27.08     +0.10
``fifo_*`` out  70.64     78.00     46.94     65.89     +7.36      -4.75
``ahb_*`` in    889.30    889.96    889.46    888.77    +0.66      -0.53
``ahb_*`` out   658.15    671.84    640.00    657.71    +13.69     -0.44
``hresetn``     839.03    842.85    842.52    838.75    +3.82      -0.28
FF hold
``pix_*`` in    23.53     39.46     39.46     24.88     +15.93     +1.35
``pix_*`` out   136.47    144.55    128.25    136.38    +8.08      -0.09
``blk_*`` out   59.29     58.68     46.67     59.23     -0.61      -0.06
``nbr_*`` in    13.45     30.54     31.01     13.35     +17.09     -0.10
``mode_*`` out  81.31     79.20     66.17     81.35     -2.11      +0.04
``fifo_*`` in   67.83     76.13     76.57     66.97     +8.30      -0.86
``fifo_*`` out  71.66     69.58     57.02     71.71     -2.08      +0.05
``ahb_*`` in    11.10     15.88     15.56     10.87     +4.78      -0.23
``ahb_*`` out   55.74     57.78     51.81     55.77     +2.04      +0.03
``hresetn``     28.51     30.94     30.57     26.29     +2.43      -2.22
=============== ========= ========= ========= ========= ========== ==========

``ahb_haddr[7]`` keeps its hold: 11.10 ps flat, 10.87 ps through the new
fast model.

The new reader failed as it should on a copy of the slow table with two
figures changed (``tests/cases/views/pme_ports_slow_changed.tsv``)::

    read_views_bounds: blk_* out   clk     124.96    104.89      -20.07  more than 15 ps below the flat timing
    read_views_bounds: fifo_* in   clk      55.93     63.03       +7.10  more than 5 ps above the flat timing
    read_views: FAIL: bounds at slow

and on a folder whose models name the new writer but that has no slow table
(``read_views: FAIL: timing at slow: the writer's table``).
``scripts/selftest_checks.sh`` runs the bound check on these tables and three
more bad inputs (93 cases, PASS). ``views/release-1.2`` read by the new reader
gave the same output, line for line, as by the one before.

Not checked
-----------

* The other check of each new model reads short of the flat timing: output
  hold at SS by up to 20.7 ps (``blk_*``) and 17.2 ps (``fifo_*``), output
  setup at FF by up to 3.1 ps. Where a register drives an output through one
  path, its early and late clock-to-output times are too close to take both
  reference offsets, so each model keeps its own check's. No reader bounds
  these checks.
* The router warns that its model leaves out exceptions with ``-through`` or
  ``-to``, which can only make the model tighter. It was not looked into.
* ``views/release-1.1`` was read for timing only, since ``build/pme`` holds no
  GDS and no views; its timing lines were the same as before.
* The models were written by hand with the make settings above, not by a make
  rule. Release 1.3's rules name the writer, and its tables must go into the
  hand-off folder beside the models.

Later change
------------

The review of the changed documents (row T1 of the design review) showed
that the fix above, which moves the check arcs by the reference register's
offsets and the clock-to-output arcs the other way, makes every output read
up to 18.9 ps better in a parent that times a real path through the model.
Commit 4510a52 takes the offsets out of the writer: the model keeps the
derated check arcs and the plain delay arcs and nothing else, and the port
table gives the reference register's late and early arrivals, from which the
reader counts the max and the min budgets as the sign-off does. The bounds
are read the same way, and the figures of the after column above are those
of the first writer. Release 1.3's models from the final writer are in run
r21.
