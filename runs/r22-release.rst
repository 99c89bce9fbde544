r22: release 1.3, release run on the closing build
==================================================

``signoff run signoff/pme_spare.toml --release --out build/signoff/release-spare -j 8``
in the clone of r21, on its build and at commit 954f2e5, which adds only the
recorded figures of r21 to 774b1d7. The ``record`` check holds the run's main
figures to those of r21. The run took 14.0 minutes (838 s) at 8 jobs, while a
clean clone of 98cf16f ran ``.ci/run`` beside it (207 s, passed).

Report excerpt::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  frozen       8 of 8 items passed, 156 s
            note: clock_tree: frozen.except allows 64 changes
            note: netlist: frozen.except allows 512 changes
    PASS  slack        39 of 39 items passed, 180 s
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  bench        16 of 16 items passed, 263 s
    PASS  rtl          7 of 7 items passed, 500 s
    PASS  gatesim      24 of 24 items passed, 534 s
    PASS  ir           2 of 2 items passed, 680 s
    PASS  drc          3 of 3 items passed, 780 s
            note: the deck ran on 92 of the die's 460 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 831 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_cycles_per_block=16 bench_read_to_bus_cycles=3 bench_bus_to_commit_cycles=13
      synth_cells=56005 die_area_um2=43069 core_area_um2=41879 cell_area_um2=8764.5
      wire_length_um=7.3955e+05 power_mw=33.962 period_ns=0.943 setup_slack_ns=0.025619
      hold_slack_ns=0.008001 timed_endpoints=33317 exceptions=19 excepted_endpoints=2096
      max_delays_ns=0.943
    SIGNOFF PASS pme-spare: 31 passed; not applicable: antenna, levels, faults

Every figure equals that of r21, as the ``record`` check shows. The goals are
the throughput (16 cycles a block), the two latencies (3 and 13 cycles), the
die area (43,069 um2, from 42,500 to 43,500), the placed cells (64,345, at
most 70,000) and the frozen table's own five: 512 cells added (exactly 512),
none moved, removed or resized, and 186 nets rerouted (at most 372).

Not run here: the project's own checks and the reading of the views, which
r21 ran on the same build. ``antenna`` (no rules in the kit), ``levels`` (no
hardened block inside) and ``faults`` (none listed) have nothing to judge.
