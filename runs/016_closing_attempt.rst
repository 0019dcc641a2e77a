Run 016: closing attempt of release 1.1 on 2f0b1da
==================================================

Commit 2f0b1da, a fresh clone with an empty build folder, from 23:47:27 to 01:08:57 UTC::

    make signoff BUILD=build/flow THREADS=8

Both sign-offs passed, and every own check but one::

    SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_frame_stats: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make -C build/frame_stats/src/tb saturation
    tb/run_one.sh: 9: cannot create build/frame_stats/saturation-logs/stats_saturation.log: Directory nonexistent
    make[3]: *** [Makefile:54: saturation] Error 1

The saturation run is one of the ECO's own checks, and ``make signoff`` makes the ECO's checks in a
second make with ``BUILD=build/frame_stats`` on its command line. That value reached the copy's
testbench make, whose own ``BUILD`` (its build folder) it overrode, so the run wrote its logs to a
folder relative to the copy's ``tb/`` that did not exist. Run 015 had made the same target from the
top make, where no ``BUILD`` was given, and it passed there in 187 s.

The fix (f7228dc) gives the testbench its build folder on the command line. The same target in
the ECO's make then passed in 214 s. The same commit runs the own checks of ``make signoff`` three
at a time. Since make signoff did not pass, 2f0b1da is not a release, and the closing run was made
again on f7228dc (run 017).

The layouts of run 016 were byte for byte those of runs 013 and 015, and its sign-off figures are
those of run 017.
