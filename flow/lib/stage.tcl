# Loading, saving and reporting a flow stage

source [file join [file dirname [info script]] kit.tcl]

set design $::env(DESIGN_NAME)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

proc stage_path {stage suffix} {
    global build_dir
    return $build_dir/$stage.$suffix
}

# A constraint that matches nothing only warns, so any warning while reading stops the step
proc read_constraints {} {
    foreach sdc $::env(SDC_FILE) {
        with_output_to_variable messages { read_sdc $sdc }
        puts -nonewline $messages
        if {[string match -nocase "*warning*" $messages]} {
            error "$sdc: warnings while reading the constraints"
        }
    }
    set_kit_parasitics
}

proc load_netlist {netlist} {
    global design
    read_kit_views
    read_verilog $netlist
    link_design $design
    read_constraints
}

proc load_stage {stage} {
    read_kit_views
    read_db [stage_path $stage odb]
    read_constraints
}

# The database goes on to the next step, the DEF to sign-off and the picture
proc save_stage {stage} {
    write_db [stage_path $stage odb]
    write_def [stage_path $stage def]
}

proc report_stage {stage} {
    set report [stage_path $stage timing.rpt]
    report_worst_slack -max -digits 3 > $report
    report_tns -digits 3 >> $report
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
        -digits 3 >> $report
    report_design_area >> $report
}
