r13: release 1.1, release run on the closing build
==================================================

``signoff run signoff/pme.toml --release --out build/signoff/release -j 8``
in the clone of r12, on its build and at commit cab98b6, which adds only the
recorded figures of r12 to f54dd6d. The release bars leave nothing open, and
the ``record`` check holds the run's main figures to those of r12. The run
took 41 minutes at 8 jobs.

Report excerpt::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  sdc          23 of 23 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       18 of 18 items passed
    figures: bench_cycles_per_block=16 bench_read_to_bus_cycles=3 bench_bus_to_commit_cycles=13
      synth_cells=55189 die_area_um2=43069 core_area_um2=41879 cell_area_um2=8693.3
      wire_length_um=7.3738e+05 power_mw=33.95 period_ns=0.943 setup_slack_ns=0.025626
      hold_slack_ns=0.008001 timed_endpoints=33277 exceptions=19 excepted_endpoints=2090
    SIGNOFF PASS pme: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals that of r12, as the ``record`` check shows. The goals
are the throughput (16 cycles a block), the read-to-bus and bus-to-commit
latencies (3 and 13 cycles), the die area (43,069 um2, at most 47,000) and
the placed cells (63,781, at most 70,000). The six committed views equal the
ones of this build. Not applicable: frozen (nothing is frozen), antenna (the
kit has no antenna rules), levels (one flat level) and faults (no planted
fault). The SRAMs' figures rest on typical-only views and no layout, as in
r12.

CI
--

A clean clone of f54dd6d passed ``.ci/run`` with an empty HOME in 475 s
(``ci: 475 s, make exit 0``) while r12 ran beside it: the tests with coverage
and mutants (30 of 30 and 20 of 20 caught), the self-test of the project's
checks (60 cases), the four-state reset simulation, the flow through
placement with its checks, the equivalence of the placed netlist and the
early sign-off.
