r42: release run of releases 1.5, 2.1 and 3.1 with rewritten models
=====================================================================

Cause
-----

Release 1.5's slow model read ``ahb_hrdata[10]`` 18.32 ps below the flat
timing (r39, r41), beyond the -15 ps bound, so ``make cdc-read-views`` and
with it ``make signoff`` failed. The flat port table agrees with the
sign-off (``timing/func/SS/sta.tsv`` gives 0.781455 ns for the port). The
flat worst path runs from ``u_ahb_slave.data_addr[1]`` through the address
decode into input C2 of the OA332 ``_081231_``, whose inputs A1, B1 and C1
are all on one net (``_013984_``). The router's timer, which writes the
model, times inputs that one net drives as switching together. Timed so, the
worst path moved to the shared net and the port read 757.42 ps in the
router's own timing of the routed block; with the inputs timed one by one it
read 775.21 ps on the flat path (both without the inputs' driving cell, as
the models are written). ``ahb_hrdata`` bits 8, 9 and 11 and
``ahb_hwdata[1]`` and ``[8]`` to ``[11]`` pass through the same kind of gate.

Fix
---

The models of releases 1.5, 2.1 and 3.1 are written after the router's
setting that times each input on its own (``VIEW_MODEL_SETUP``, 0ba90e4 and
843f94d). No arc is moved and no layout stage changes. The models were
rewritten from r41's layouts (1d41015).

Run
---

A clean clone of 1d41015 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release`` (4 threads a layout, 4 jobs a sign-off), from
08:43 to 10:25. It built the platform copy, release 1.4's layout as the
frozen reference, the three layouts side by side and their views, then the
three sign-offs side by side, each followed by the project's own checks and
the reading of its views. ``make signoff`` exited 0::

    SIGNOFF PASS pme-cdc: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS pme-wide: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS pme-1200: 31 passed; not applicable: antenna, levels, faults
    read_views: PASS: views/release-1.5 read by openroad, sta and KLayout
    read_views: PASS: views/release-3.1 read by openroad, sta and KLayout
    read_views: PASS: views/release-2.1 read by openroad, sta and KLayout

The final DEFs have r41's checksums (release 1.4 ebefe52c, 1.5 9fb9c9e8,
2.1 4782fadc, 3.1 ad6facfd), and all 24 view files of the three folders
that the build wrote equal the committed ones. The record was not written
again, since the layouts are r41's and every recorded figure held.

Release 1.5 at SS, model against flat::

      port             interface   clock  flat ps  model ps  difference
      ahb_hrdata[10]   ahb_* out   hclk    781.46    780.98       -0.48
      ahb_hrdata[9]    ahb_* out   hclk    783.55    783.07       -0.48

============================== ================ ================ ================
figure                         release 1.5      release 2.1      release 3.1
============================== ================ ================ ================
models minus flat, SS, r41     -18.32 to +0.13  -8.57 to -0.01   -7.04 to +1.03
models minus flat, SS, r42     -4.34 to +1.36   -2.88 to +0.60   -2.11 to +2.79
models minus flat, FF, r41     -8.62 to +4.12   -9.09 to +3.05   -7.64 to +1.72
models minus flat, FF, r42     -0.14 to +4.12   -0.16 to +3.05   -0.26 to +1.78
setup at SS, hold at FF        +21.0, +7.5 ps   +5.5, +7.9 ps    +17.3, +7.6 ps
placed cells                   65,706           68,891           64,526
workload power                 33.93 mW         38.20 mW         30.79 mW
IR drop, VDD                   0.38%            0.43%            0.77%
mutants, control mutants       30/30, 20/20     29/30, 20/20     27/30, 20/20
============================== ================ ================ ================

Model figures are in ps over all 804 ports. Timing, power, IR drop and
mutants equal r41's. The largest remaining differences (``pix_data[4]`` +4.12
ps at FF in release 1.5, ``pix_data[13]`` -4.34 ps at SS) were there before
and are not on a gate with inputs on one net.

Not run
-------

The surviving mutants of r41 (``u_history.distinct[0]`` stuck at 1 in
releases 2.1 and 3.1, a ``choice_gate`` clock inversion and
``u_line_store.write_p0`` stuck at 1 under reset in release 3.1) survive
here too. ``make signoff-history`` (releases 1.1 to 1.4) was not run. The
status probes and their self-tests run in CI, not in this run.
