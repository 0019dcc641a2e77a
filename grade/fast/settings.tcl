# Settings of the 1.6335 GHz grade that differ from the release's, by stage

# Floorplan
# The spare plan aims the upper cluster of each RAM channel 1 um above the lowest point from which
# it still reaches the channel's top row: 14.6 um under the core's north edge in the history
# channels and 14.1 um in the queue channels. It moves only where it finds no room there, and in
# run 025 the history channels had no gap for its scan flop within 6 um. Four rows centred 14.4 um
# under the edge are therefore kept free in every channel until the end of the ECO.
set spare_room {14.4 4}

# Placement and repair
# Repairs from the clock tree on may change a cell's Vt. At placement the clocks are still ideal,
# and swaps there took the SLVT share from 13% to 33% in run 024, over the specification's 32%.
set vt_swap_stages {clock_tree route eco}
# The repairs keep 8 ps in hand for the next stage's wires and for the ECO's
set setup_margin 8.0

# Clock tree
# The candidate unit's palette registers end its 23-cell interpolation cone, the only group that
# still missed after the ECO of run 025 (-1.5 ps). The paths they launch into the candidate bank
# kept 326 ps there, and 306 ps at the tree of run 026, so their clock comes one pad buffer later.
set useful_skew_groups {u_search.u_cand.palettes* 20.0}

# ECO
# The repairs swap Vt on every path that fails at their stage, and most of those paths gain room
# later: run 025's tree stage left 30.8% of the cells SLVT. The ECO first sends back to LVT each
# SLVT cell whose paths keep 10 ps, which took that run's final layout to 15.9%.
set vt_recovery_margin 10.0

# Ports held constant in functional mode
# scan_mode's port buffer, a BUFx2, drove 20 loads over 164 um with a slowest edge of 213 ps in run
# 028. Flat timing carried its 199 ps at an off-path input of the APB reset fan-out's OAI21 on to
# apb_pready, 12.9 ps beyond the functional SS view, whose timer keeps the path's own edge. At
# 100 ps the ECO sizes it to a BUFx8, and scan_en's buffer (82 ps) stays as it is.
set held_port_slew {scan_mode 100.0 scan_en 100.0}
