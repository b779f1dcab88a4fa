# halfbeak_mtp: views and names shared by the layout steps

source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/scan.tcl

set signal_layers Metal2-TopMetal2
set sector_lef $::env(SECTOR_LEF)
set sector_lib $::env(SECTOR_LIB)

# A synchronizer's first stage samples an unrelated clock, so it stays off the scan chains
set off_chain_patterns [list {*.first_stage$*} {*.stage_n\[0\]$*}]

proc sector_box {name} {
    return [[[ord::get_db_block] findInst $name] getBBox]
}

# A step that sets ::timing_corners reads each corner's sector view beside the kit's own
proc read_top_views {} {
    global sector_lef sector_lib
    if {![info exists ::timing_corners]} {
        read_kit_views [list $sector_lef] [list $sector_lib]
        return
    }
    read_kit_views [list $sector_lef]
    foreach corner $::timing_corners {
        read_liberty -corner $corner $::env(SECTOR_VIEWS)/mtp_sector_$corner.lib
    }
}

proc load_top_stage {stage} {
    global signal_layers
    read_top_views
    read_db [stage_path $stage odb]
    read_constraints
    set_routing_layers -signal $signal_layers
}
