# Constraints of one mode and corner as the timer resolves them on the final database

source $::env(FLOW_LIB)/stage.tcl

# One corner a session, as sign-off times them, because the source SDC sets limits by the corner
# whose Liberty is loaded and takes its port budgets from that corner's clock arrival
set corner $::env(RESOLVED_CORNER)
set ::timing_corners [list $corner]
read_kit_views $::env(RESOLVED_LEFS)
foreach lib $::env(RESOLVED_LIBS) {
    read_liberty -corner $corner $lib
}

# Layout and parasitics of the sign-off run
# Its copy of the final layout is read, because the parasitics were extracted from it. They go in
# ahead of the constraints, which measure the clock arrival as they are read.
read_def $::env(RESOLVED_DEF)
read_spef -corner $corner $::env(RESOLVED_SPEF)

proc worst_slacks {} {
    global corner
    return [list setup [format %.4f [worst_slack -max -corner $corner]] \
        hold [format %.4f [worst_slack -min -corner $corner]]]
}

set resolved $::env(RESOLVED_OUT)
set slack_file $::env(RESOLVED_SLACK)
set ::clock_tree_built 1

if {![info exists ::env(RESOLVED_READ_BACK)]} {
    read_constraints
    write_sdc -digits 6 $resolved
    set slacks [open $slack_file w]
    puts $slacks [worst_slacks]
    close $slacks
    puts "wrote $resolved"
} else {
    # Read back in a session of its own, without the sign-off file that the source SDC sources
    set file [open $resolved]
    set text [read $file]
    close $file
    if {[regexp -line {^\s*(source|if|set|proc)\s.*$} $text line]} {
        error "$resolved is not resolved: $line"
    }
    set ::env(SDC_FILE) $resolved
    read_constraints
    if {[llength [all_clocks]] == 0} {
        error "$resolved defines no clock"
    }

    # The worst slacks must be those of the source SDC
    set file [open $slack_file]
    set expected [string trim [read $file]]
    close $file
    set found [worst_slacks]
    dict for {check slack} $expected {
        if {abs($slack - [dict get $found $check]) > 0.0005} {
            error "$resolved gives a worst $check slack of [dict get $found $check] ns, the source $slack ns"
        }
    }
    puts "read back $resolved: [llength [all_clocks]] clocks, worst slacks $found ns as from the source"
}
