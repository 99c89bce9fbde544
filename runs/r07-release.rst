r07: release run on the closing build
=====================================

``signoff run signoff/pme.toml --release --out build/signoff/release -j 4``
in the clone of r06, on its build and at commit ff32790, which adds only the
recorded figures of r06 to a4c72e1. The release bars leave nothing open, and
the ``record`` check holds the run's main figures to those of r06. The run
took 80 minutes on 4 cores.

Report excerpt::

    PASS  lock         2 of 2 items passed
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
    figures: bench_cycles_per_block=16 bench_read_to_bus_cycles=1 bench_bus_to_commit_cycles=13
      synth_cells=68017 die_area_um2=46504 core_area_um2=45266 cell_area_um2=10785
      wire_length_um=8.3167e+05 power_mw=83.716 period_ns=0.943 setup_slack_ns=0.013976
      hold_slack_ns=0.008559 timed_endpoints=37086 exceptions=19 excepted_endpoints=2078
    SIGNOFF PASS pme: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals that of r06, as the ``record`` check shows. The goals
are the throughput (16 cycles a block), the read-to-bus and bus-to-commit
latencies (1 and 13 cycles) and the die area of the frozen outline (46,504
um2 against 46,000 to 47,000). The six committed views equal the ones of this
build. Not applicable: frozen (nothing is frozen), antenna (the kit has no
antenna rules), levels (one flat level) and faults (no planted fault). The
SRAMs' figures rest on typical-only views and no layout, as in r06.
