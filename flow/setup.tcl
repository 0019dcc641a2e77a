# Technology, cells, RAMs and settings for every stage
source [file join [file dirname [info script]] settings.tcl]
# A speed grade's own settings come last and override the release's
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
    source $::env(FLOW_GRADE_SETTINGS)
}
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $cell_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}

# Liberty at SS, as the Makefile lists it for every step. Stages that repair hold name their
# corners in FLOW_CORNERS and get each corner's list, the RAMs' typical views in both.
if {[info exists ::env(FLOW_CORNERS)] && [llength $::env(FLOW_CORNERS)]} {
    define_corners {*}$::env(FLOW_CORNERS)
    foreach corner $::env(FLOW_CORNERS) {
        foreach lib $::env(FLOW_LIBERTY_[string toupper $corner]) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(FLOW_LIBERTY) {
        read_liberty $lib
    }
}

# Hooks: a tool's own commands at named points of a stage, from the folder that FLOW_HOOK_DIR
# names. Returns 1 where a hook ran.
proc flow_hook {name} {
    if {[info exists ::env(FLOW_HOOK_DIR)] && [file exists $::env(FLOW_HOOK_DIR)/$name.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOK_DIR)/$name.tcl]
        return 1
    }
    return 0
}
