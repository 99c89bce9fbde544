r26: release 1.4, release run on the closing build
==================================================

``signoff run signoff/pme_metal.toml --release --out build/signoff/release-metal -j 8``
in the clone of r25, on its build and at commit 32b3dfb, which adds only the
recorded figures of r24 to release 1.4's commit 592ba58. The ``record``
check holds the run's main figures to those recorded in ``runs/signoff.csv``
(r24, equal in r25). The run took about 10 minutes (606 s to its last
check) at 8 jobs.

Report excerpt::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  slack        39 of 39 items passed, 125 s
    PASS  design       14 of 14 items passed, 128 s
    PASS  frozen       13 of 13 items passed, 140 s
            note: netlist: frozen.except allows 4 changes
    PASS  coverage     3 of 3 items passed, 182 s
    PASS  lvs          7 of 7 items passed, 200 s
    PASS  bench        16 of 16 items passed, 203 s
    PASS  power        4 of 4 items passed, 304 s
    PASS  routing      5 of 5 items passed, 401 s
    PASS  gatesim      24 of 24 items passed, 430 s
    PASS  ir           2 of 2 items passed, 454 s
    PASS  rtl          7 of 7 items passed, 504 s
            note: not a full proof: 877 of 19637 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 594 s
            note: the deck ran on 92 of the die's 460 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 606 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_cycles_per_block=16 bench_read_to_bus_cycles=3 bench_bus_to_commit_cycles=13
      synth_cells=55762 die_area_um2=43069 core_area_um2=41879 cell_area_um2=8764.5
      wire_length_um=7.3965e+05 power_mw=33.963 period_ns=0.943 setup_slack_ns=0.025617
      hold_slack_ns=0.008001 timed_endpoints=33317 exceptions=19 excepted_endpoints=2096
      max_delays_ns=0.943
    SIGNOFF PASS pme-metal: 31 passed; not applicable: antenna, levels, faults

Every figure equals the recorded one, as the ``record`` check shows. The
goals are the throughput (16 cycles a block), the two latencies (3 and 13
cycles), the die area (43,069 um2, from 42,500 to 43,500), the placed cells
(64,345, at most 70,000) and the five metal-only goals: no cell added,
removed, moved or resized (each at most 0) and 9 nets rerouted (at most 18,
twice the specification's estimate of 9). ``frozen`` kept all 13 items (base
layers, ports, pins, pin order, outline, placement, clock tree, netlist and
the layers M8, M9, V7 and V8), with the four cells of the change as the
netlist's exception.

Not run here: the project's own checks and the reading of the views, which
r25 ran on the same build. ``antenna`` (no rules in the kit), ``levels`` (no
hardened block inside) and ``faults`` (none listed) have nothing to judge.
