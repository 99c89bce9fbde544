r38: release run of release 3.0
===============================

The release run followed the closing run r37 on its build, in the clean
checkout updated to d3b60a5, whose only changes from 3f292c0 are the
recorded figures and documents (``signoff run signoff/pme_wide.toml --release
--out build/signoff/release-wide -j 8``, 16.4 minutes)::

    SIGNOFF PASS pme-wide: 31 passed; not applicable: antenna, levels, faults

The ``record`` check compared all 18 figures with the rows that r37 recorded
(``runs/signoff.csv``), and all were equal within the check's tolerances:
setup +18.3 ps, hold +7.8 ps, 8,963.9 um2 of cells, 853,449 um of wire,
30.62 mW. Every view in ``views/release-3.0`` equalled the one built, the
frozen checks found no change against release 1.4's final layout, and
nothing was pending, so there is no ``signoff/pending`` or ``tb/pending``
file.
