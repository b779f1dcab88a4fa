# Nets that fill keeps its distance from: every net on a path within the setup slack bound at slow,
# and every net whose transition at slow is over the slew bound, both in the functional mode

source $::env(FLOW_LIB)/kit.tcl
set_thread_count $::env(THREADS)
set slack_bound $::env(PROTECT_SLACK_NS)
set slew_bound $::env(PROTECT_SLEW_NS)

foreach lib [concat [dict get $corner_libs slow] $::env(PROTECT_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(PROTECT_NETLIST)
link_design $::env(PROTECT_LEVEL)
set clock_tree_built 1
foreach sdc $::env(PROTECT_SDC) {
    read_sdc $sdc
}
set_propagated_clock [lmap clock [all_clocks] { if {[$clock is_virtual]} continue; set clock }]
read_spef $::env(PROTECT_SPEF)

# Nets of the paths near the setup bound
set nets [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_bound -sort_by_slack]
foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && $net ne "NULL"} {
            dict set nets [get_full_name $net] path
        }
    }
}
set path_nets [dict size $nets]

# Nets with slow transitions
foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $slew_bound} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && $net ne "NULL" && ![dict exists $nets [get_full_name $net]]} {
            dict set nets [get_full_name $net] slew
        }
    }
}

set out [open $::env(PROTECT_OUT) w]
puts $out "# [llength $paths] paths within $slack_bound ns of setup at slow, [dict size $nets] nets, of which [expr {[dict size $nets] - $path_nets}] for a transition over $slew_bound ns"
foreach net [lsort [dict keys $nets]] {
    puts $out "$net [dict get $nets $net]"
}
close $out
puts "protected nets: [dict size $nets] ($path_nets on [llength $paths] paths)"
