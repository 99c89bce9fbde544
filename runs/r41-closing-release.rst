r41: closing and release run of releases 1.5, 2.1 and 3.1
=========================================================

A clean clone of 0b5a4ca with an empty build folder ran ``make signoff``
(4 threads a layout). It built the platform copy, release 1.4's layout by
release 1.1's flow and the 1.2, 1.3 and 1.4 stages, release 1.4's frozen
start, release 1.5's copy, then the three layouts side by side. Its sign-off
phase was stopped as it began, because a better case for the status run had
landed meanwhile (2cbdc61, from r39's surviving mutant). The clone was
updated to 2cbdc61, which redid no layout stage (only the copies' stamps
changed), and the sign-off then ran in two steps on that build:

* ``signoff run signoff/NAME.toml --record --only
  bench,size,exceptions,slack,power,routing,goals`` and then ``--only
  placement`` for each release, in three copies of the clone so that each
  wrote its own ``runs/signoff.csv``. Their rows were merged into the
  committed file (6d9d263). ``goals`` failed in these partial runs only
  because placement had not run in them.
* ``make signoff SIGNOFF_FLAGS=--release`` on 6d9d263: the three whole
  sign-offs with the release bars, side by side, each followed by the
  project's own checks on its layout and RTL and the reading of its views.

A first attempt to record and release in one run was refused by the
sign-off (``CI and releases compare figures with the record``).

The final DEFs have the same checksums as the working builds that made the
committed views: release 1.4 ebefe52c (r24's), release 1.5 9fb9c9e8,
release 2.1 4782fadc and release 3.1 ad6facfd.

Verdicts of the release run (4,248 s for the three sign-offs and their
checks side by side)::

    SIGNOFF PASS pme-1200: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS pme-wide: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF FAIL pme-cdc (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Release 1.5 failed ``record`` alone: ``timed_endpoints`` had no row, since the
partial record runs had not run ``constrained``. ``signoff run
signoff/pme_cdc.toml --record --only constrained`` wrote it (33,363, f58d9c9),
and release 1.5's release run was repeated on f58d9c9 (``signoff run
signoff/pme_cdc.toml --release``, 2,214 s)::

    SIGNOFF PASS pme-cdc: 31 passed; not applicable: antenna, levels, faults

============================== ================ ================ ================
check                          release 1.5      release 2.1      release 3.1
============================== ================ ================ ================
setup at SS, hold at FF        +21.0, +7.5 ps   +5.5, +7.9 ps    +17.3, +7.6 ps
shift setup                    +709.7 ps        +622.7 ps        +486.6 ps
port registers' skew (clk)     21.3 ps          27.8 ps          23.7 ps
placed cells (synthesized)     65,706 (56,297)  68,891 (58,641)  64,526 (57,188)
cell area, routed wire         8,840.1 um2,     9,246.0 um2,     9,016.1 um2,
                               750,886 um       737,455 um       887,584 um
workload power                 33.93 mW         38.20 mW         30.79 mW
IR drop, VDD and VSS           0.38%, 0.36%     0.43%, 0.40%     0.77%, 0.72%
frozen against release 1.4     0 changes        0 changes        0 changes
lines, branches covered        703/704, 258/259 711/711, 263/263 698/698, 245/245
mutants, control mutants       30/30, 20/20     29/30, 20/20     27/30, 20/20
SLVT, synthesis and final      17.9%, 18.4%     27.5%, 11.9%     19.9%, 17.2%
models minus flat, SS          -18.32 to +0.13  -8.57 to -0.01   -7.04 to +1.03
models minus flat, FF          -8.62 to +4.12   -9.09 to +3.05   -7.64 to +1.72
============================== ================ ================ ================

Slacks are in ps at the sign-off's corners, model figures in ps over all 804
ports. The mutant that r39 left alive in release 1.5 (``start`` without its
``drop_sync`` term) is caught now. The survivors are elsewhere: in releases
2.1 and 3.1 ``u_history.distinct[0]`` stuck at 1, and in release 3.1 also a
``choice_gate`` clock inversion (release 1.1's known survivor) and
``u_line_store.write_p0`` stuck at 1 under reset. They stay as listed misses.
Release 1.5 leaves one line of ``pme_cost.v`` (line 119) uncovered.

The project's checks passed on all three but one: spare reports (32, 32 and
46 groups of 16), floorplan checks, withdrawn macros, SLVT shares, scan shift
through 16 chains (6,416, 6,592 and 6,784 bits), the four-state reset checks,
the lockstep of releases 2.1 and 3.1 against release 1.5 on four seeds, the
pin orders against ``doc/pins`` and the reading of the views. The reading of
``views/release-1.5`` fails on ``ahb_hrdata[10]``, 18.32 ps below the flat
timing at SS, as in r39, so ``make signoff`` exits non-zero. The status
probes and their self-tests ran in CI (a clean clone of 2cbdc61, 1,007 s),
not in this run.

