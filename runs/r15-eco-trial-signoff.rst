r15: release 1.2, trial sign-off of the ECO layout
=================================================

``make signoff-eco SIGNOFF_JOBS=6`` in the working build, on the ECO layout
of commit 6f2aa35 (the patch with its proofs, input port nets never taken,
new scan flip-flops on the nearest scan enable net). Release 1.1's database
under it had been rebuilt from the frozen sources with the same
``6_final.def`` (md5 6dabcb91) as run r12. It ran without ``--record``.

Result
------

The sign-off of the ECO's configuration gave 30 passed checks and one
failed, ``record``, which had no row for ``pme-eco`` in ``runs/signoff.csv``
because no run had yet recorded one. Among those that passed were
``frozen`` (7 of 7 items), ``goals`` (10 of 10), ``equiv`` and ``rtl`` (the
ECO netlist against the patched synthesis and the patched RTL, which had
failed at ``ahb_hrdata[1]`` in run r14), ``gatesim`` (24 of 24), ``slack``,
``electrical``, ``drc`` and ``lvs``. The full report was read in the build
folder and is not kept; the closing run's excerpt stands in run r16.

Figures of that run: setup +25.6 ps at SS, hold +8.0 ps at FF, workload
power 33.961 mW, 56,005 synthesized cells, die 43,069 um2. Coverage and
mutants of the patched copy passed as in the ECO's function run (99.9% and
99.6%, every mutant killed).

Of the project's own checks, the floorplan, withdrawn-macro and SLVT-share
checks, the four-state reset simulation on the patched RTL, the pin-order
comparison against ``doc/pins`` and the reading of the release 1.2 views
passed. The scan shift simulation failed: it holds each chain to the chain
report of the clock-tree stage, and the ECO stage had written none for the
ECO layout. The stage now writes ``reports/8_func_eco_scan_chains.txt`` in the
same form, with the new flip-flops in their chains (780f299).

The ECO layout's final DEF has 22.2% SLVT cells, the same share as release
1.1's final DEF. The 18.1% of the README's release 1.1 table is counted on
the placed DEF (``3_place.def``), which has no repair and hold buffers yet.

Not checked in this run: the scan shift simulation through the ECO layout's
chains (no chain report), and the record. Both are run again in the closing
run.
