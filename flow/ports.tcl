# Port buffers kept after repair: timing repair may split a port's net and leave logic on it, so
# each data input gets a buffer again where it drives anything but one buffer. Returns the count.
proc buffer_bare_ports {buffer_cell} {
    set block [ord::get_db_block]
    set added 0
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || $name in {clk apb_pclk}} continue
        set net [$port getNet]
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
        if {![llength $loads]} continue
        insert_buffer -net [get_nets [string map {\\ {}} [$net getName]]] -buffer_cell $buffer_cell \
            -buffer_name port_buffer -net_name port_buffered
        incr added
    }
    puts "ports: $added input ports buffered again"
    return $added
}
