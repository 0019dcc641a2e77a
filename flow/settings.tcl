# Flow settings by stage. Lengths in um. The floorplan check reads this file too.

# Libraries
set cell_flavours {L SL}
set macro_masters {fakeram_256x64 fakeregfile_128x64}

# Floorplan
set core_utilization 0.63
set aspect_ratio 2.0
# Die width and height, fixed at RTL freeze. Empty: sized from the synthesized area.
set die_size {}
set core_margin 1.08
set macro_halo 1.08
# The plan's regions are drawn on a core of 234 by 117 and scale with the core.
set plan_core {234.0 117.0}
set history_x {0.0 82.0}
set queue_x {82.0 172.0}
set history_channel_min 6.0
set queue_channel_min 7.0
set mouth_depth 6.0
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

# Placement
set place_density 0.70
# Flops without a scan twin, asynchronous flops and latches stay out of every repair.
set dont_use_cells {DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*}
