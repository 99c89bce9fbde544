r18: release 1.2, release run on the closing build
==================================================

``signoff run signoff/pme_eco.toml --release --out build/signoff/release-eco -j 8``
in the clone of r17, on its build and at commit bcad71c, which adds only the
recorded figures of r17 to 890e5ac. The ``record`` check holds the run's main
figures to those of r17. The run took 16.2 minutes at 8 jobs.

Report excerpt::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  bench        16 of 16 items passed, 119 s
    PASS  equiv        6 of 6 items passed, 131 s
    PASS  frozen       7 of 7 items passed, 170 s
    PASS  coverage     3 of 3 items passed, 195 s
    PASS  slack        39 of 39 items passed, 219 s
    PASS  lvs          7 of 7 items passed, 281 s
    PASS  rtl          7 of 7 items passed, 462 s
    PASS  sdc          23 of 23 items passed, 500 s
    PASS  gatesim      24 of 24 items passed, 608 s
    PASS  ir           2 of 2 items passed, 723 s
    PASS  mutants      2 of 2 items passed, 939 s
    PASS  drc          3 of 3 items passed, 966 s
            note: the deck ran on 92 of the die's 460 windows; --seed draws others
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_cycles_per_block=16 bench_read_to_bus_cycles=3 bench_bus_to_commit_cycles=13
      synth_cells=56005 die_area_um2=43069 core_area_um2=41879 cell_area_um2=8700.6
      wire_length_um=7.3924e+05 power_mw=33.961 period_ns=0.943 setup_slack_ns=0.025619
      hold_slack_ns=0.008001 timed_endpoints=33317 exceptions=19 excepted_endpoints=2096
      max_delays_ns=0.943
    SIGNOFF PASS pme-eco: 31 passed; not applicable: antenna, levels, faults

Every figure equals that of r17, as the ``record`` check shows. The goals are
the throughput (16 cycles a block), the two latencies (3 and 13 cycles), the
die area (43,069 um2, from 42,500 to 43,500), the placed cells (63,833, at
most 70,000) and the ECO's own four: 0 start cells moved, 64 cells added (at
most 104), 12 removed (at most 12) and 197 nets rerouted (at most 384). The
six committed views of ``views/release-1.2`` equal the ones of this build.

Not applicable: antenna (the kit has no antenna rules), levels (one flat
level) and faults (no planted fault). Not checked in full: the rule deck ran
on 92 of the die's 460 windows, as the sign-off draws them, and 70,145
markers in 15 rules that stock blocks break too are not judged. The SRAMs'
figures rest on typical-only views and no layout, as in r17. Release 1.1's
configuration had its own release run in r13; it was not run again here,
and its closing figures in r17 equal r12's.

CI
--

A clean clone of c383598 (the README and records of release 1.2 on top of
bcad71c) passed ``.ci/run`` with an empty HOME in 214 s (``ci: 214 s, make
exit 0``) while r18 ran beside it: the tests with coverage and mutants, the
self-test of the project's checks (60 cases), the four-state reset
simulation, the patched copy's lock, design and bench checks, the flow
through placement with its checks, the equivalence of the placed netlist and
the early sign-off.
