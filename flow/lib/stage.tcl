# Loading, saving and reporting a flow stage

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] finish.tcl]

set design $::env(DESIGN_NAME)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

proc stage_path {stage suffix} {
    global build_dir
    return $build_dir/$stage.$suffix
}

# A constraint that matches nothing only warns, so any warning while reading stops the step. The
# notes on a hardened block's timing model (STA-3792, STA-3793) come with the first timing update,
# which the mean clock arrival may start, and say nothing of the constraints.
proc read_constraints {} {
    foreach sdc $::env(SDC_FILE) {
        with_output_to_variable messages { read_sdc $sdc }
        puts -nonewline $messages
        foreach line [split $messages "\n"] {
            if {[string match -nocase "*warning*" $line] && ![regexp {STA-379[23]} $line]} {
                error "$sdc: warnings while reading the constraints"
            }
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
