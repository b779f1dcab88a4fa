# Input slew and load of every data-path cell output of a routed level, at the typical corner, for
# the data transition ratios in the document Implementation, section Data transitions

source $::env(FLOW_LIB)/kit.tcl
set_thread_count $::env(THREADS)
foreach lib [concat [dict get $corner_libs typ] $::env(LOADS_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(LOADS_NETLIST)
link_design $::env(LOADS_LEVEL)
set clock_tree_built 1
read_sdc $::env(LOADS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LOADS_SPEF)

set out [open $::env(LOADS_REPORT) w]
set count 0
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} continue
    set cell [get_property $inst ref_name]
    if {![string match sg13g2_* $cell] || [string match sg13g2_fill* $cell] || [string match sg13g2_tie* $cell]} continue
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $output]} continue
        set net [get_nets -quiet -of_objects $output]
        if {$net eq ""} continue
        set input_slew 0.0
        foreach input [get_pins -of_objects $inst -filter "direction == input"] {
            set slew [get_property $input slew_max]
            if {[string is double -strict $slew]} {
                set input_slew [expr {max($input_slew, $slew)}]
            }
        }
        puts $out [format "%s %s %.5f %.6f" $cell [get_property $output lib_pin_name] $input_slew \
            [get_property $net capacitance]]
        incr count
    }
}
close $out
puts "data-path outputs written: $count"
