# Settings of the 1.6335 GHz grade that differ from the release's, by stage

# Placement and repair
# Repairs after the clock tree may change a cell's Vt. At placement the clocks are still ideal, and
# swaps there (run 024) took SLVT from 13% to 33% of the cells, over the specification's 32%.
set vt_swap_stages {clock_tree route eco}
# The repairs keep 8 ps in hand for the next stage's wires and for the ECO's
set setup_margin 8.0

# ECO
# The repairs after the clock tree swap Vt on every path that fails at their stage, and left 32.9%
# of the cells SLVT in run 024. The ECO first sends back to LVT each SLVT cell whose paths keep
# 10 ps, which took run 024's final database to about 16%.
set vt_recovery_margin 10.0

# Clock tree
# The candidate unit's palette registers end its 23-cell interpolation cone, the only group that
# still missed after the ECO of run 025 (-1.5 ps). The paths they launch into the candidate bank
# kept 326 ps, and their hold 45.8 ps, so their clock comes one pad buffer later.
set useful_skew_groups {u_search.u_cand.palettes* 20.0}
