Run 012: first clean sign-off of the closure work
=================================================

Commit ca8be4f, `make signoff BUILD=build/flow THREADS=8` from an empty build, 25 min 12 s wall
clock. The build folder was not kept; the excerpts below come from that run's log.

Sign-off command (excerpt)::

    FAIL  record       21 of 23 items passed, 0 s
            fail cell_area_um2: 10459, recorded as 10962 (within 219)
            fail wire_length_um: 3.5137e+05, recorded as 3.5998e+05 (within 7.2e+03)
    figures: ... cell_area_um2=10459 wire_length_um=3.5137e+05 power_mw=65.609 period_ns=0.6734
             setup_slack_ns=0.01189 hold_slack_ns=0.003283 timed_endpoints=61842 ...
    SIGNOFF FAIL tce (not signed off): 28 passed; failed: record; not applicable: frozen,
             antenna, rebuilt, levels, faults

`record` compared against runs/signoff.csv of an earlier run; this run had no `--record`.

Project checks: floorplan, clock, reset, scan and targets passed; the views check passed in
functional mode at SS, TT and FF, and failed in shift mode at SS::

    worst max delay  +11.32 ps at apb_pready/apb_pclk
    FAIL apb_pready max delay against apb_pclk: view slack 4709.304, flat 4697.98 (+11.32 ps)

Cause: the worst path from apb_pclk to apb_pready started at apb_presetn, through the reset
bypass under scan_mode (302.0 ps flat, 290.7 ps in the view), the same NAND2 with the reset on both
inputs as the reset's own arc. Fix (commit 2401bb2): the resets' paths are false in both sessions
in shift mode. Shift check again on this layout: SS, TT and FF pass, worst max delay +0.69 ps.

`make check-handoff-sdc-shift_ss` failed its endpoints check (24,526 unconstrained endpoints, since
a clock gate whose SE is held at 1 passes no edge in OpenSTA). Fix (commit 126677f): scan_en is
held on the scan flops' SE pins and timed at the gates. Again on this layout: 7 of 7 checks pass,
scan_en setup +1,767 ps and hold +178 ps at SS. `make check-lef` passed 9 of 9 and
`make check-pitch-bad` failed each of its three bad pitches as required.

Not done from this run: no picture was committed, and the ten worst SS paths were not listed.
