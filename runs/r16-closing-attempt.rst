r16: release 1.2, first closing run, release 1.1's sign-off not run
===================================================================

A clean clone of commit 890e5ac with an empty build folder, built by
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` (21.5 minutes in all).
Two earlier starts of the same closing run, on commits 780f299 and c80e831,
were stopped after a few minutes, each time to take in a fix of the make
rules: the stamp rule made the wrong folder and the ECO rules' folder
settings reached release 1.1's stages when ``make eco-layout`` started on an
empty build folder (e6b6995, 890e5ac). Stopping them ended their make but
not the sign-off command that the second had started. That process went on
writing into the same build folder, which had been emptied and made again for
r16, and into the clone's ``runs/signoff.csv``.

Result
------

* Release 1.1's sign-off did not run. The sign-off command refused its output
  folder::

      SIGNOFF ERROR: .../signoff/pme holds files that signoff did not write; give another --out

  The stray process had also written a partial ``pme`` record (11 figures)
  into ``runs/signoff.csv``. Neither is kept.
* Release 1.1's own checks (floorplan and scan targets, withdrawn macro, SLVT
  share, scan shift through 16 chains, 6416 bits) and the reading of
  ``views/release-1.1`` passed. Its ``6_final.def`` has the same checksum
  (6dabcb91) as run r12.
* Release 1.2's sign-off gave SIGNOFF PASS (30 passed; not applicable:
  antenna, levels, faults, record), with its 16 figures recorded. Its own
  checks, the four-state reset simulation on the patched RTL, the pin-order
  comparison and the reading of ``views/release-1.2`` passed.

This run decides nothing about release 1.1 under the current lock, so the
closing run was made again from a fresh clone and a new, empty build folder,
with the command started in a process group of its own (run r17). Its
figures for release 1.2 are the ones that count. The ECO figures of this
run were equal to r17's (see r17).
