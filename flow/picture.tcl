# Layout picture from a DEF: openroad picture.tcl with FLOW_DEF and FLOW_PICTURE set
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(FLOW_DEF)

# The power grid and its M9 pins would hide the cells, and display controls need a window, so
# they leave this copy of the design before the picture is taken.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach pin [$net getBTerms] {
            odb::dbBTerm_destroy $pin
        }
    }
}
save_image -resolution 0.2 $::env(FLOW_PICTURE)
