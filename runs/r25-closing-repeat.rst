r25: closing run of release 1.4 repeated on 32b3dfb, for the release run
=========================================================================

The release run of release 1.4 was first started on run r24's build. The
machine was shut down while it ran, which stopped it before any verdict and
removed r24's build folder, so it decided nothing and has no record of its
own. This run rebuilt everything for the release run.

A clean clone of 32b3dfb (release 1.4's commit 592ba58 with r24's figures
in ``runs/signoff.csv``), with ``build`` a link to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` (58 minutes, exit 0).
It built release 1.1 from synthesis to GDS, the release 1.2 ECO, the release
1.3 spare stage and the release 1.4 metal-only stage, and ran all four
sign-off configurations, the project's own checks on each layout and the
reading of each views folder. ::

    SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS pme-eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS pme-spare: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS pme-metal: 30 passed; not applicable: antenna, levels, faults, record

The recorded figures of all four configurations came out equal to r24's:
after the run, ``runs/signoff.csv`` in the clone was unchanged
(``git status`` clean). The four final DEFs have r24's checksums, and each
``rebuilt`` check found its committed views equal to the built ones:

========= ====================== ======================== =========
release   ``6_final.def`` md5    r24                      rebuilt
========= ====================== ======================== =========
1.1       6dabcb91               6dabcb91                 6 of 6
1.2       37901d7f               37901d7f                 6 of 6
1.3       3e57737c               3e57737c                 8 of 8
1.4       ebefe52c               ebefe52c                 8 of 8
========= ====================== ======================== =========

Release 1.4's report excerpt (``signoff/pme_metal.toml``)::

    PASS  frozen       13 of 13 items passed, 151 s
            note: netlist: frozen.except allows 4 changes
    PASS  slack        39 of 39 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 142 s
    PASS  bench        16 of 16 items passed, 137 s
    PASS  coverage     3 of 3 items passed, 205 s
    PASS  lvs          7 of 7 items passed, 231 s
    PASS  gatesim      24 of 24 items passed, 430 s
    PASS  power        4 of 4 items passed, 461 s
    PASS  rtl          7 of 7 items passed, 493 s
            note: not a full proof: 877 of 19637 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 541 s
    PASS  drc          3 of 3 items passed, 606 s
            note: the deck ran on 92 of the die's 460 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 628 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pme-metal: 30 passed; not applicable: antenna, levels, faults, record

The metal-only stage's flow report gave the same worst paths as r24 (clk
setup +17.1 ps at SS, hold +8.2 ps at FF; hclk +643.0 and +11.7 ps), and
the project's own checks on release 1.4 passed with r24's figures: the
floorplan check, the withdrawn macro, SLVT 19.3% at synthesis and 22.1% in
the final DEF, the scan shift (6,416 bits over 16 chains, 0 mismatches), the
four-state reset simulation on release 1.4's RTL and its failing case, the
spare report with the used list (``512 spares in 32 groups of 16, 2 used as
listed and wired with a load``; group g19 has 14 free, the used two being
``spare_g19_and2_1`` and ``spare_g19_or2_1``), the four pin orders equal to
``doc/pins``, and the reading of ``views/release-1.4``.

The run took 58 minutes (r24: 81 minutes). The times are not compared by
any check.

Not checked: as in r24. DRC ran on 92 of 460 windows in each release,
``rtl`` rests 877 compare points on random cycles, the SRAMs' figures are
estimates, and the spare flip-flop procedure is shown by no run.
