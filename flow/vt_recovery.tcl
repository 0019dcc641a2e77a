# Vt recovery: SLVT cells whose paths keep room go back to LVT
# The repairs swap Vt on every failing path of their stage, and most of those paths gain slack
# later, so far more SLVT cells remain than the final paths need. A swap keeps the cell's footprint
# and pins, so the wiring stands. Each swap is kept only if every path through the cell still has
# vt_recovery_margin of setup slack. Hold only gains, as LVT is slower.

proc cell_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc drives_clock {inst} {
    set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
    foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set candidates {}
foreach inst [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
    set master [get_property $inst ref_name]
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} continue
    set twin [get_lib_cells -quiet */[string range $master 0 end-2]L]
    if {![llength $twin]} continue
    set slack [cell_slack $inst]
    if {$slack < 1e9 && $slack > $vt_recovery_margin} {
        lappend candidates [list $slack $inst $twin]
    }
}

set kept 0
set taken_back 0
foreach item [lsort -real -decreasing -index 0 $candidates] {
    lassign $item first_slack inst twin
    if {[drives_clock $inst]} continue
    # The clock tree's tap buffers are fixed, and their nets aren't always typed as clock nets
    if {[[[ord::get_db_block] findInst [get_full_name $inst]] isDoNotTouch]} continue
    if {[cell_slack $inst] <= $vt_recovery_margin} continue
    set master [get_lib_cells */[get_property $inst ref_name]]
    replace_cell $inst $twin
    if {[cell_slack $inst] < $vt_recovery_margin} {
        replace_cell $inst $master
        incr taken_back
    } else {
        incr kept
    }
}
puts [format "vt_recovery: %d of %d SLVT cells with room went back to LVT, %d taken back; setup %.1f ps" \
    $kept [llength $candidates] $taken_back [worst_slack -max]]
