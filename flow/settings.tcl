# Flow settings by stage. Lengths in um. The floorplan check reads this file too.

# Libraries
set cell_flavours {L SL}
set macro_masters {fakeram_256x64 fakeregfile_128x64}

# Floorplan
set core_utilization 0.63
set aspect_ratio 2.0
# Die width and height, fixed at RTL freeze (RTL be53e21), where the frozen netlist's cells and
# macros (8,500 and 4,775 um2) filled 63% of the 206.82 x 102.33 um core.
set die_size {208.98 104.49}
set core_margin 1.08
set macro_halo 1.08
# The plan's regions are drawn on a core of 234 by 117 and scale with the core.
set plan_core {234.0 117.0}
set history_x {0.0 82.0}
set queue_x {82.0 172.0}
set history_channel_min 6.0
set queue_channel_min 7.0
set mouth_depth 6.0
# Rows kept free across every RAM channel up to the end of the ECO, for spare cells: the depth of
# their centre below the core's north edge and their count, or none
set spare_room {}
set tap_distance 25.0

# Pins
set pin_layer_west_east M4
set pin_layer_south M5
set pin_pitch_tracks 5
set pin_pitch_min_tracks 3
set port_band_y {0.0 73.0}
set clock_pin_x 1.0
set scan_pin_x {45.0 200.0}

# Power grid
set strap_pitch 5.4
set mesh_pitch 21.6
set mesh_width 1.6

# Scan
set scan_chains 16
set scan_flop_master SDFH
set scan_excluded {*.first_stage* *.second_stage*}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Fill
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Placement
set place_density 0.70
set port_buffer_cell BUFx2_ASAP7_75t_L
# Ports held constant in functional mode whose buffer the ECO sizes, each with the slew in ps that
# the buffer's slowest load may see (flow/held_ports.tcl), or none
set held_port_slew {}
# Stages whose repairs may change a cell's Vt; elsewhere each cell keeps the Vt that synthesis chose
set vt_swap_stages {}
# Setup slack that each repair aims for
set setup_margin 0.0
# Setup slack that SLVT cells sent back to LVT must keep, or none for no such step
set vt_recovery_margin {}
# Flops without a scan twin, asynchronous flops and latches stay out of every repair.
set dont_use_cells {DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*}

# Clock tree
# SLVT buffers throughout: they take about an eighth off the insertion delay, and the tree holds
# well under 1% of the cells.
set clock_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set trunk_cell BUFx16f_ASAP7_75t_SL
set ungated_cell BUFx4_ASAP7_75t_SL
set trunk_step 160.0
set trunk_layers M6-M7
# Regions of the branches, bounded in x on the plan's core: west, middle and east
set clock_regions {0.0 82.0 172.0 234.0}
# Clock wires are estimated as M5, whose resistance is well under the platform's mean.
set clock_estimate_layer M5
set clock_max_skew 40.0
# Slew aimed at the register clock pins at SS, to keep the trees below the largest gates shallow
set clock_max_slew 50.0
set clock_cluster_diameter 40.0
# Leaf nets whose registers are early get buffers at the root, one for each pad_delay they lack.
set pad_cell BUFx4_ASAP7_75t_SL
set pad_delay 22.0
# Follower and leader clock gates. The candidate bank loads each of its 1,920 bits straight from a
# register of the candidate unit, so its clock must not arrive after the unit's.
set clock_followers {u_search.u_bank_gate.u_cell u_search.u_cand.u_clock_gate.u_cell}
# Useful skew: register groups and the delay that each takes on its clock, and the setup slack
# that the paths they launch keep beyond it
set useful_skew_groups {}
set useful_skew_room 40.0

# Hold repair
# Slack that the repairs of the clock tree, route and ECO stages keep beyond the 8 ps of hold
# uncertainty. On the same endpoints, the flow's extracted timing read hold at most 4.8 ps better
# than sign-off did, at FF and SS and in both modes, on the layouts of runs 009 and 010. The ECO,
# the last repair, keeps 6 ps, which leaves 1.2 ps for the next layout. The estimates before
# routing agree with sign-off within 0.7 ps at the median but stray by up to 26 ps at single ends
# (a RAM pin on placement wires), and the next repair sees better wires, so they keep the same.
set hold_margin 6.0
set eco_hold_margin 6.0

# Integration
# Origin to origin of neighbouring instances in the parent, a whole number of mesh pitches
set instance_pitch 237.6
