Run 034: release 1.4.1, make signoff from an empty build, then --release on each configuration
==============================================================================================

``make signoff`` from a fresh clone of 9b1a3e4 with an empty HOME and an empty build folder, the
first release run whose build holds release 1.0 and the two grades only. Nothing else ran on the
machine but, for part of it, documents being written.

Result
------

``make signoff``: rc 0 in 7,226 s (2 h 0 min 26 s)::

    SIGNOFF PASS tce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_std: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone that has no locked copy beside it; it passes in the working
checkout. Every project check passed on the three layouts, each bad input failing as it must; the
reset-bounds check found 0 of 884 reached endpoints unbounded in each grade's mode files and in
each of its six hand-off files, and the ten worst paths keep +6.7 ps (release 1.0), +5.8 ps
(1.485 GHz) and +8.6 ps (1.6335 GHz) on the hand-off views.

Reproducibility: the final DEF of release 1.0 and of both grades' spare stages are byte for byte
those of run 033's development builds, so run 033's figures are this run's. The ``record`` check
of both grades, against the figures that run 033 recorded, passed.

``signoff run --release -j 14`` on the same build, one configuration at a time::

    tce       21:29 to 21:42   SIGNOFF PASS tce: 28 passed            report.json release: true
    tce_std   21:42 to 21:54   SIGNOFF PASS tce_std: 29 passed        report.json release: true
    tce_fast  21:54 to 22:07   SIGNOFF PASS tce_fast: 29 passed       report.json release: true

Commit 9b1a3e4 is therefore release 1.4.1. The commits after it change documents and run
records only.

Not run in this run: ``make bench-bad`` on the repaired RTL, and the sign-off targets of releases
1.1 to 1.3, which ``make signoff`` no longer calls.
