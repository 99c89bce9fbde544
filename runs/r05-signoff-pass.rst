r05: whole sign-off with the figures recorded
=============================================

The layout of r04 (commit 50e1cdb, RTL frozen at 596558f), run through the
whole sign-off once more with ``--record``, since r04 failed only because
``runs/signoff.csv`` had no row yet. Nothing in the design changed between
the two runs. The run took 61 minutes on 4 cores.

Report excerpt (``signoff run signoff/pme.toml --record``)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          23 of 23 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================== ==================
figure                   value
======================== ==================
setup slack, func SS     +20.1 ps
hold slack, FF           +8.3 ps
setup slack, shift SS    +227 ps
clock latency, skew      237 ps, 32.5 ps
port skew                11.4 ps
clock slew               30 ps
IR drop                  1.08% (7.5 mV)
placed cells             82,673
utilization              55.8%
power                    83.5 mW (76.6 in the SRAMs)
DRC markers              0
mutants caught           93.3% all, 100% control
coverage                 99.9% lines, 99.6% branches
======================== ==================

The project's own checks passed on the final layout (``make checks`` with
the final DEF and netlist)::

    check_floorplan: PASS: starting utilization 52.0% (placed 90.7%), core 476.28 x 95.04 um = 5.011:1,
      16+2 macros N/FN flush north in bus order, halo 2 um clear, 866 pins on their sides,
      16 chains (185 hclk, clk 419-420 flops)
    check_withdrawn_macro: PASS: no fakeram_256x128 in 8 file(s) (DEF, GDS, netlist)
    check_vt_share: PASS: SLVT 15485 of 68017 cells = 22.8% (limit 32%)
    SCAN-SHIFT PASS (7232 bits over 16 chains)

The placed utilization that the floorplan check prints counts the filler
cells. The four-state reset simulation passed on the RTL (``make reset-x``).

Not applicable in this run: frozen (no ECO freezes anything), antenna (the kit
has no antenna rules), rebuilt (no committed view), levels (one flat level)
and faults (no planted fault). Estimates: IR drop and power rest on the
specification's SRAM power figures, and every path through the SRAMs on their
typical-only timing views.
