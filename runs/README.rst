====
Runs
====

One line per run that decided something. Setup is at the slow corner (SS,
0.63 V, 100 C) on ``clk`` and hold at the fast corner once a tree exists.
Figures before routing use the router's estimates. ``signoff.csv`` holds the
figures of the last run made with ``--record``, against which the sign-off
command holds later runs.

===== ======== ====================== ============ ======== ========= ========== ===== ============== ======================================
run   commit   stage reached          WNS (ps)     TNS (ps) hold (ps) overflow   DRC   cell area um2  record
===== ======== ====================== ============ ======== ========= ========== ===== ============== ======================================
r01   none     placement, depth 32    +19.5        0        +19.8     n/a        n/a   12,678 (synth) ``r01-trial-depth32.rst``
r02   87f81b2  placement, depth 16    +23.4        0        +14.8     n/a        n/a   10,578         ``r02-place-depth16.rst``
r03   1f52fd7  RTL bench              n/a          n/a      n/a       n/a        n/a   n/a            ``r03-bench-readings.rst``
r04   50e1cdb  GDS, whole sign-off    +20.1        0        +8.3      0          0     10,833         ``r04-route-signoff.rst``
r05   50e1cdb  sign-off, recorded     +20.1        0        +8.3      0          0     10,833         ``r05-signoff-pass.rst``
r06   a4c72e1  clean build, sign-off  +14.0        0        +8.6      0          0     10,785         ``r06-closing-signoff.rst``
r07   ff32790  release run            +14.0        0        +8.6      0          0     10,785         ``r07-release.rst``
r08   a4c72e1  power by group, r06    n/a          n/a      n/a       n/a        n/a   10,785         ``r08-baseline-power.rst``
r09   24289b7  GDS, shared RTL        +25.6        0        +8.3      0          0     8,990          ``r09-shared-datapath.rst``
r10   4eaddd9  GDS, layout additions  +17.1        0        +8.2      0          0     8,689          ``r10-layout-additions.rst``
r11   507998d  clean build, sign-off  +25.6        0        -4.5      0          n/a   8,689          ``r12-closing-signoff.rst``
r12   f54dd6d  clean build, sign-off  +25.6        0        +8.0      0          0     8,693          ``r12-closing-signoff.rst``
r13   cab98b6  release run            +25.6        0        +8.0      0          0     8,693          ``r13-release.rst``
r14   f29e7f8  ECO layouts, stopped   passed       0        passed    0          n/a   n/a            ``r14-eco-first-layouts.rst``
r15   6f2aa35  ECO trial sign-off     +25.6        0        +8.0      0          0     n/a            ``r15-eco-trial-signoff.rst``
r16   890e5ac  clean build, both      +25.6        0        +8.0      0          0     8,701          ``r16-closing-attempt.rst``
r17   890e5ac  clean build, both      +25.6        0        +8.0      0          0     8,701          ``r17-closing-signoff.rst``
r18   bcad71c  ECO release run        +25.6        0        +8.0      0          0     8,701          ``r18-release.rst``
r19   e803bcf  spare trials, sign-off +25.6        0        +8.0      0          0     8,764          ``r19-spare-trial.rst``
r20   890e5ac  models against flat    +25.6        0        +8.0      n/a        n/a   8,701          ``r20-timing-models.rst``
r21   774b1d7  clean build, all three +25.6        0        +8.0      0          0     8,764          ``r21-closing-signoff.rst``
r22   954f2e5  1.3 release run        +25.6        0        +8.0      0          0     8,764          ``r22-release.rst``
r23   5e20c5a  metal trial, sign-off  +25.6        0        +8.0      0          0     8,764          ``r23-metal-trial.rst``
r24   592ba58  clean build, all four  +25.6        0        +8.0      0          0     8,764          ``r24-closing-signoff.rst``
r25   32b3dfb  clean build, repeated  +25.6        0        +8.0      0          0     8,764          ``r25-closing-repeat.rst``
r26   32b3dfb  1.4 release run        +25.6        0        +8.0      0          0     8,764          ``r26-release.rst``
r27   none     grade trial, 833 ps    +6.4         0        +7.3      0          n/a   8,984          ``r27-grade-trial.rst``
r28   none     grade RTL, layout      +13.9        0        +7.3      0          n/a   9,032          ``r28-grade-rtl.rst``
r29   none     grade, whole sign-off  +13.9        0        +7.3      0          0     9,032          ``r29-grade-signoff.rst``
r30   8170ff6  clean build, all five  +6.0         0        +6.7      0          0     9,055          ``r30-closing-signoff.rst``
r31   485cb2a  2.0 release run        +6.0         0        +6.7      0          0     9,055          ``r31-release.rst``
r32   cd20ef4  3.0 trial, placement   +30.2        0        +21.2     82,776     n/a   8,810          ``r32-wide-trial.rst``
r33   7dac71f  3.0 channels blocked   +30.5        0        +23.5     20,326     n/a   8,647          ``r33-wide-channels.rst``
r34   7dac71f  3.0 split, placement   +27.2        0        +19.9     short      n/a   8,957          ``r34-wide-split.rst``
r35   none     3.0 line-store region  +28.7        0        n/a       29.4% die  n/a   8,855          ``r35-wide-line-region.rst``
r36   7dac71f  3.0 routed, no spares  +13.2        0        +7.2      0          0     8,835          ``r36-wide-routed.rst``
r37   3f292c0  clean build, all six   +18.3        0        +7.8      0          0     8,964          ``r37-closing-signoff.rst``
r38   3f292c0  3.0 release run        +18.3        0        +7.8      0          0     8,964          ``r38-release.rst``
r39   none     1.5 and 3.1, sign-off  +17.3 (3.1)  0        +7.5      0          0     8,840 (1.5)    ``r39-mend-first-signoff.rst``
r40   none     2.1 SLVT, placement    +30.4        0        n/a       n/a        n/a   n/a            ``r40-grade-threshold.rst``
r41   2cbdc61  clean, 1.5, 2.1, 3.1   +5.5 (2.1)   0        +7.5      0          0     8,840 (1.5)    ``r41-closing-release.rst``
r42   1d41015  clean, release, models +5.5 (2.1)   0        +7.5      0          0     8,840 (1.5)    ``r42-release.rst``
===== ======== ====================== ============ ======== ========= ========== ===== ============== ======================================

Hold before the clock tree (r01, r02) is at the slow corner with ideal
clocks. The r04 to r06 figures are from the sign-off runs' extraction, and
r05, r06 and r07 gave SIGNOFF PASS. r06 is the closing run: a clean checkout
built by ``make signoff`` and signed off with the figures recorded. r07 is the
release run (``--release``) on the same build. r08 reports the workload power
of that build by group and runs no sign-off. r09 and r10 are the first layouts of release 1.1, with the
flow's own figures (no sign-off run). r11 failed
``slack`` (input hold at FF) and was stopped after its timing checks. r12
is the closing run of release 1.1 and r13 its release run.

r14 to r18 are release 1.2's runs, on the ECO layout, with the ECO's cell
area. r14 made the first ECO layouts and was stopped in its first sign-off
after ``equiv``, ``rtl`` and ``electrical`` had failed. r15 was a trial
sign-off of the ECO without ``--record``. r16 and r17 are clean checkouts
built by ``make signoff``: in r16 release 1.1's sign-off did not run, because
a stopped earlier start still wrote into its folder, and r17 is the closing
run of release 1.2. r18 is its release run.

r19 to r22 are release 1.3's runs, with the spare layout's cell area. r19
tried the spare stage three times and signed its last layout off without its
views. r20 measured release 1.2's models against the flat sign-off timing of
their layout (its sign-off ran the timing checks only) and wrote the first
corrected models. r21 is the closing run of release 1.3, a clean checkout
built by ``make signoff`` that signed off all three releases, and r22 its
release run.

r23 to r26 are release 1.4's runs, with the metal-only layout's cell area,
which is release 1.3's. r23 ran the metal-only stage on release 1.3's layout
and signed it off without the testbench checks, which ran apart. r24 is the
closing run of release 1.4, a clean checkout built by ``make signoff`` that
signed off all four releases. A release run started on r24's build was
stopped by a machine shutdown before any verdict, and the build was lost, so
r25 repeated the closing run on a clean checkout of 32b3dfb with the same
figures, and r26 is the release run on r25's build.

r27 to r29 are release 2.0's runs at 833 ps, with the grade's own layout and
cell area. r27 took release 1.4's RTL unchanged through the grade's flow and
timed it with the sign-off's timing checks, r28 placed each RTL change of the
grade's patch set and built and timed its first full layout, and r29 signed
that layout off whole, which failed only ``record``. All three ran on working
states of the grade's flow that were not kept as commits, and each record
says how that state differs from the committed flow.

r30 is the closing run of release 2.0, a clean checkout built by ``make
signoff`` that signed off all five configurations, and r31 its release run on
r30's build. Their figures are the grade's, and release 1.1 to 1.4's figures
in r30 equal those recorded before.

r32 to r36 are release 3.0's runs at 943 ps with the derivative's own layout.
Their overflow column gives the global-route probe's tracks over the adjusted
capacity at placement (r34 had 9,022 gcell edges short of free tracks; r35
is given as the share of the die above what routing can fill), and their
figures before r36 are the flow's estimates at placement with ideal clocks.
r36's are the sign-off's timing items on the routed layout. r37 is the
closing run of release 3.0, a clean checkout built by ``make signoff`` with
all six configurations, and r38 its release run.

r39 to r41 are the runs of releases 1.5, 2.1 and 3.1, which carry the
mended status crossing. r39 signed off releases 1.5 and 3.1 on their first
layouts, r40 is the grade's placement at 833 ps
with the threshold recovery (the flow's estimate with ideal clocks), and r41
the closing and release run of all three from a clean checkout. r42 is the
release run of all three from a clean checkout, with the models written
again so that every port reads within its bounds. The rows of r39, r41 and
r42 give the worst setup and hold of the releases and release 1.5's cell
area.
