# Floorplan: outline, macro rows, pins and taps
source [file join [file dirname [info script]] setup.tcl]
set out_dir $::env(FLOW_STAGE_DIR)

read_verilog $::env(FLOW_NETLIST)
link_design tce
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# The die is twice as wide as tall. Its core holds cells and macros at the planned utilization,
# with the core height a whole number of rows.
set row_height 0.270
set margin $core_margin
if {[llength $die_size]} {
    lassign $die_size die_width die_height
} else {
    # (a h - 2 m) (h - 2 m) = core area, solved for the die height h
    set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
    set a $aspect_ratio
    set die_height [expr {($margin * ($a + 1) + sqrt(pow($margin * ($a + 1), 2) - $a * (4 * $margin * $margin - $core_target))) / $a}]
    set core_height [expr {ceil(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
    set die_height [expr {$core_height + 2.0 * $margin}]
    set die_width [expr {$aspect_ratio * $die_height}]
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set scale_x [expr {($core_x1 - $core_x0) / [lindex $plan_core 0]}]
set scale_y [expr {($core_y1 - $core_y0) / [lindex $plan_core 1]}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um" \
    $cell_area $macro_area $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# Macro rows
# Each row on the north edge holds facing pairs: the left RAM mirrored so that its pins face the
# right one's across a channel, backs abutting between pairs. A last single RAM faces east.
# A row spans its planned share of the core width, or more where its channels would fall under
# their minimum; the next row then starts further east. The proc returns the row's end and channels.
proc place_macro_row {master x0 x1 min_channel} {
    global core_y1 dbu
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend insts [list [$inst getName] $inst] }
    }
    set insts [lmap item [lsort -dictionary -index 0 $insts] { lindex $item 1 }]
    set count [llength $insts]
    set mwidth [expr {[[[lindex $insts 0] getMaster] getWidth] / double($dbu)}]
    set mheight [expr {[[[lindex $insts 0] getMaster] getHeight] / double($dbu)}]
    set pairs [expr {$count / 2}]
    set channel [expr {max(($x1 - $x0 - $count * $mwidth) / $pairs, $min_channel)}]
    # Flush with the core's north edge, on the M4 track grid of the RAM pins
    set y [expr {floor(($core_y1 - $mheight) / 0.048) * 0.048}]
    set x $x0
    set channels {}
    for {set i 0} {$i < $count} {incr i} {
        set inst [lindex $insts $i]
        set orient [expr {$i % 2 ? "R0" : "MY"}]
        # The pins, 24 nm wide on the RAM's edge, go midway between two M5 tracks, or the router
        # reaches them from M5 by vias whose M4 landings run into the RAM's supply stripes. Backs
        # that no longer abut are kept the wide-metal spacing of M4 (72 nm) apart.
        set pin_x [expr {$orient eq "R0" ? $x + 0.012 : $x + $mwidth - 0.012}]
        set shift [expr {fmod(0.036 - fmod($pin_x, 0.048) + 0.096, 0.048)}]
        while {$i > 0 && $i % 2 == 0 && $shift > 0.0005 && $shift < 0.072} {
            set shift [expr {$shift + 0.048}]
        }
        set x [expr {round(($x + $shift) * 1000) / 1000.0}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        $inst setPlacementStatus FIRM
        if {$i % 2 == 0 && $i + 1 < $count} {
            set channel_x0 [expr {$x + $mwidth}]
            set x [expr {$x + $mwidth + $channel}]
        } else {
            if {$i % 2} { lappend channels [list $channel_x0 $y $x $core_y1] }
            set x [expr {$x + $mwidth}]
        }
    }
    puts [format "floorplan: %d x %s from x %.2f to %.2f um, channels %.2f um" $count $master $x0 $x $channel]
    return [list $x $channels]
}

lassign [place_macro_row fakeram_256x64 [expr {$core_x0 + [lindex $history_x 0] * $scale_x}] \
    [expr {$core_x0 + [lindex $history_x 1] * $scale_x}] $history_channel_min] history_end history_channels
lassign [place_macro_row fakeregfile_128x64 [expr {max($history_end, $core_x0 + [lindex $queue_x 0] * $scale_x)}] \
    [expr {$core_x0 + [lindex $queue_x 1] * $scale_x}] $queue_channel_min] queue_end queue_channels

# Channel mouths
# Soft blockages keep unrelated logic out of the lower end of each channel, where the RAM pins'
# wires leave it; the registers of those pins stay free to sit higher up.
foreach channel [concat $history_channels $queue_channels] {
    lassign $channel x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round(($y0 + $mouth_depth) * $dbu)}]]
    $blockage setSoft
}

# Rows and taps
# Macros sit flush with the core edges, so no row is left in a strip too narrow for taps.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Spare room
source [file join [file dirname [info script]] spare_room.tcl]
reserve_spare_room [concat $history_channels $queue_channels]

# Pins
# West and east pins of the same field and bit share a track, counted from the south edge, so that
# abutted instances line up. The history band sits at the top of the west band, below the banks.
proc bus_bits {pattern} {
    set names [lmap port [get_ports $pattern] { get_name $port }]
    lsort -command {apply {{a b} {
        regexp {\[(\d+)\]$} $a -> i
        regexp {\[(\d+)\]$} $b -> j
        expr {$i - $j}
    }}} $names
}

set west_pairs {}
foreach {west east} {pix_tdata[*] enc_tdata[*] pix_tuser[*] enc_tuser[*]} {
    foreach a [bus_bits $west] b [bus_bits $east] { lappend west_pairs [list $a $b] }
}
foreach {west east} {pix_tlast enc_tlast pix_tvalid enc_tvalid pix_tready enc_tready} {
    lappend west_pairs [list $west $east]
}
foreach a [bus_bits frame_in[*]] b [bus_bits frame_out[*]] { lappend west_pairs [list $a $b] }
set history_pins [concat [bus_bits hist_tdata[*]] hist_tlast hist_tvalid hist_tready]

set track_offset 0.012
set track_pitch 0.048
set band_y0 [expr {$core_y0 + [lindex $port_band_y 0] * $scale_y}]
set band_y1 [expr {$core_y0 + [lindex $port_band_y 1] * $scale_y}]
set first_track [expr {int(ceil(($band_y0 - $track_offset) / $track_pitch))}]
set last_track [expr {int(floor(($band_y1 - $track_offset) / $track_pitch))}]
# The west band takes all pairs and the history band with one pitch between them.
set west_tracks [expr {($last_track - $first_track) / ([llength $west_pairs] + [llength $history_pins])}]
set west_tracks [expr {min($west_tracks, $pin_pitch_tracks)}]
if {$west_tracks < $pin_pitch_min_tracks} {
    error "floorplan: the west band leaves $west_tracks tracks a pin"
}
puts "floorplan: west and east pins every $west_tracks M4 tracks"
set track $first_track
foreach pair $west_pairs {
    set y [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name [lindex $pair 0] -layer $pin_layer_west_east -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name [lindex $pair 1] -layer $pin_layer_west_east -location [list $die_width $y] -force_to_die_boundary
    incr track $west_tracks
}
set track [expr {$last_track - $west_tracks * ([llength $history_pins] - 1)}]
foreach name $history_pins {
    set y [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $name -layer $pin_layer_west_east -location [list 0 $y] -force_to_die_boundary
    incr track $west_tracks
}

# South edge: the clock at the southwest corner, then reset and APB, then the scan pins spread
# along the edge so that each chain starts and ends near its own area.
set south_pins [concat clk rst_n apb_pclk apb_presetn apb_psel apb_penable apb_pwrite \
    [bus_bits apb_paddr[*]] [bus_bits apb_pwdata[*]] [bus_bits apb_prdata[*]] apb_pready apb_pslverr]
set pin_pitch [expr {$pin_pitch_tracks * $track_pitch}]
set x $clock_pin_x
foreach name $south_pins {
    place_pin -pin_name $name -layer $pin_layer_south -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
}
set scan_x0 [expr {$core_x0 + [lindex $scan_pin_x 0] * $scale_x}]
set scan_x1 [expr {$core_x0 + [lindex $scan_pin_x 1] * $scale_x}]
place_pin -pin_name scan_en -layer $pin_layer_south -location [list $scan_x0 0] -force_to_die_boundary
place_pin -pin_name scan_mode -layer $pin_layer_south -location [list [expr {$scan_x0 + $pin_pitch}] 0] -force_to_die_boundary
set chain_step [expr {($scan_x1 - $scan_x0) / [llength [get_ports scan_in*]]}]
set x [expr {$scan_x0 + 2 * $pin_pitch}]
foreach a [bus_bits scan_in[*]] b [bus_bits scan_out[*]] {
    place_pin -pin_name $a -layer $pin_layer_south -location [list $x 0] -force_to_die_boundary
    place_pin -pin_name $b -layer $pin_layer_south -location [list [expr {$x + $pin_pitch}] 0] -force_to_die_boundary
    set x [expr {$x + $chain_step}]
}

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
