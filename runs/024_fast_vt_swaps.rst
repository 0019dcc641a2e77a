Run 024: the grade with Vt swaps in every repair
================================================

The first layout of the 1.6335 GHz grade. Synthesis of release 1.3's patched RTL at 612.2 ps,
then release 1.0's flow with the grade's constraints, and one change of setting: every repair
may change a cell's Vt (in today's settings, ``vt_swap_stages`` naming every stage). The tree was
built at development state before 120e24d, with six threads.

Synthesis gave 64,258 cells (13.3% SLVT) against 62,944 for release 1.0 at 673.4 ps. The placed
design met the ideal-clock check at +8.9 ps, but only because the placement's repair swapped
about 15,000 cells to SLVT::

    placed: worst slack max 8.9, tns max 0.0, 72,113 cells, 33.0% SLVT, 71% utilization
    clock tree: worst slack max -13.7, tns max -51.2, hold +6.0
    route: setup_wns_ps -28.0, setup_tns_ps -1286.4, hold_wns_ps -1.4
    eco: setup_wns_ps -0.0 (-0.036), setup_tns_ps -0.0, hold_wns_ps 6.2, 0 router violations

The final layout holds 32.9% SLVT cells (23,837 of 72,458), over the specification's 32%. The
swaps were made at placement, where the clocks are ideal, on every path that failed there, and
most of those paths had room once the tree was built. The worst path at the tree stage ran from
``enc_tready`` through a hold buffer of 40.7 ps on its shared trunk to the egress data registers.

The routed reports check passed this layout with a setup slack printed as -0.0. That was a miss of
0.036 ps, which the check now fails (120e24d).

A trial on this final database sent every SLVT cell whose paths kept 8 ps back to LVT, one cell at a
time with the timer: 12,299 cells went back in 39 s and the share fell to about 16%, for 1 ps of
the worst path. That became the ECO's first step.

Decided: no Vt swap at placement; swaps from the clock tree on, and the SLVT recovery at the ECO
(run 025).
