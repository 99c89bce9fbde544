r04: clock tree, routing and the first whole sign-off
=====================================================

The flow of commit 50e1cdb (RTL of 596558f, ``HISTORY_DEPTH`` 16) from
synthesis to GDS and views, then one whole sign-off run in both modes at the
slow, typical and fast corners. A clean rebuild to GDS and views takes about
8.5 minutes on 4 threads, and the sign-off about 62 minutes.

========================= ================ ============ ========== ===== ===========================
stage                     setup WNS / TNS  worst hold   overflow   DRC   cell area, utilization
========================= ================ ============ ========== ===== ===========================
place (ideal clocks)      +29.5 / 0 ps     +23.5 ps                      10,560 um2, 55.2%
clock tree                +6.1 / 0 ps      +5.6 ps                       10,840 um2, 55.8%
global route, repaired    +10.7 / 0 ps     +6.0 ps      0                10,827 um2
detailed route, ECO       +11.7 / 0 ps     +8.2 ps                 0     10,833 um2, 55.8%
sign-off (extracted)      +20.1 ps (SS)    +8.3 ps (FF)            0     10,833 um2, 55.8%
========================= ================ ============ ========== ===== ===========================

Setup is at the slow corner and hold at the fast corner. The router's own
figures use its estimates, and the sign-off line uses extracted parasitics.
The global router counted 1,669 tracks over its derated capacity, but no edge
was over its real capacity and detailed routing finished with no marker.

Three problems were found on the way and fixed before the run.

The ``rst_n`` bound failed by 174 ps in the first clock-tree run. Its input
delay was set against the port registers' reference pin, so it held about
257 ps of tree latency that ``-ignore_clock_latency`` does not remove, and
the path from ``rst_n`` through the synchronizer's clear to ``pix_ready`` was
left 261 ps. The delay now names the clock alone.

Abutted line-store pairs gave seven spacing markers, one at each boundary
between pairs, where their M4 obstructions met. The pairs now stand 2 um
apart, which widens the north row from 423.8 to 437.8 um (DR6 still holds,
with 38.5 um to spare).

A first timing-only sign-off run failed slew on 85 pins, the clock gates'
``SE`` pins among them, because case analysis on ``scan_en`` hid its net from
repair. The case is now lifted while the design rules are repaired.

The SRAM clock pins were first taken off the tree and hung on it afterwards.
Their arrivals then spread from 194 to 310 ps, because one pair's nearest
ungated leaf was 110 um away. Each macro clock pin now has its own buffer at
the foot of its channel before the tree is built, and the tree balances the
macros with the registers (223 to 247 ps against a mean of 248 ps).

Sign-off run (``signoff run signoff/pme.toml``), report excerpt::

    slack        pass   setup_slack_func_SS_ns 0.020073, hold_slack_func_FF_ns 0.00826
    ir           pass   ir_drop_pct 1.078 (VDD over its 22 pin shapes on M9)
    drc          pass   drc_violations 0
    lvs          pass
    mutants      pass   mutants_percent 93.3, control_mutants_percent 100.0
    coverage     pass   lines 99.86%, branches 99.63%
    record       error  runs/signoff.csv has no row for pme: run once with --record
    SIGNOFF FAIL pme (not signed off)

Every check but ``record`` passed or had nothing to judge (frozen, antenna,
rebuilt, levels and faults). The run's figures are recorded in run r05.

Not checked by this run: the SRAMs' contents (the kit's fake macros have no
layout, so DRC and LVS take them as their LEF pins), glitch power, and the
hand-off Liberty views against a parent level. Paths through the SRAMs rest
on their typical-only views and are estimates.
