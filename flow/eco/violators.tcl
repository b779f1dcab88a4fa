# Nets over the data transition limit at one corner, which the constraints choose by the Liberty
# loaded, on the parasitics that sign-off extracts

set ::timing_corners [list $::env(VIOLATORS_CORNER)]
set ::clock_tree_built 1
source $::env(LEVEL_DIR)/setup.tcl
source $::env(ECO_LIB)
if {[info procs read_top_views] ne ""} {
    read_top_views
} else {
    read_kit_views
}
read_db $::env(ECO_START)
read_constraints
time_scan_mode
read_corner_parasitics $::env(ECO_SPEF)

set violators [slew_violator_nets]
puts "nets over the transition limit at $::env(VIOLATORS_CORNER): [llength $violators]"
set out [open $::env(VIOLATORS_FILE) a]
foreach net $violators {
    puts $out $net
}
close $out
