Run 025: Vt swaps after the tree, SLVT recovery, 8 ps margin
============================================================

Run 024's layout left a third of the cells SLVT. This run keeps each cell's Vt at placement,
lets the repairs of the clock tree, route and ECO stages swap Vt, has every repair aim for 8 ps,
and starts the ECO by sending back to LVT each SLVT cell whose paths keep 10 ps (flow at 120e24d).

The first try stopped in the route stage's extraction::

    [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.
    violation type: Short  srcs: net:_015125_ net:VDD  bbox = (88.3800, 77.9040) - (88.4160, 77.9280) on Layer M4

Two nets ended on the M4 supply stripe beside pins of two queue RAMs. The ECO already routed the
nets of such markers again; the route stage now does the same before it extracts (flow/reroute.tcl).
With that the run completed::

    placed: worst slack max -25.5, tns max -5778.2, 72% utilization, 11.0% SLVT
    clock tree: worst slack max -19.8, tns max -139.1, hold +6.1, 30.8% SLVT
    route: setup_wns_ps -6.2, setup_tns_ps -28.6, hold_wns_ps -2.2
    eco: vt_recovery: 14538 of 23117 SLVT cells with room went back to LVT, 7899 taken back; setup -6.8 ps
    eco: setup_wns_ps -1.5, setup_tns_ps -3.6, hold_wns_ps 6.2

Placed timing (-25.5 ps) was within 5% of the period (30.6 ps). The final layout holds 15.9% SLVT
cells. Five endpoints still missed, all palette registers of the candidate unit
(``u_search.u_cand.palettes``), whose worst path is 23 SLVT cells from ``staged_endpoints``::

    clock network delay (propagated) 294.5 at the launch, 253.2 at the capture
    u_search.u_cand.palettes[1474]$_DFF_P_/D  required 857.8  arrival 859.4  slack -1.5

The paths that these registers launch into the candidate bank kept 326 ps, and their hold 45.8 ps.
The ECO's routed repair had aimed for 0 ps, so it stopped at the first gain that met nothing.

Decided: the palette registers take their clock later (useful skew), and the ECO's repair aims for
the same 8 ps as the others (run 026).
