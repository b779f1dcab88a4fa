# mtp_sector clock tree and timing repair at the slow and fast corners

set ::timing_corners {slow fast}
source $::env(LEVEL_DIR)/setup.tcl
load_stage 3_3_place

# Clock gates
# The kit bars sg13g2_slgcp_1 from new logic, but the tree builder must keep the instantiated gates.
unset_dont_use sg13g2_slgcp_1

# Tree
# Fanout is limited to 8 in the kit, on clock nets too, so no cluster takes more sinks.
estimate_parasitics -placement
# The tree aims at 80 ps at the registers. Left to itself it takes the constraints' clock-path
# limit as its aim, and its inner nets then reached that limit once routed.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -max_slew 0.08 -apply_ndr none -no_gate_clones

# Trunk at double width and spacing
# The trunk is the net from the clk pin to the root buffer, and the root buffer's output where it
# drives only buffers of the tree.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets [list [get_name [get_nets -of_objects [get_ports clk]]]]
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"] {
    set root_output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    set root_net [get_nets -of_objects $root_output]
    set sinks [get_pins -of_objects $root_net -filter "direction == input"]
    if {[llength [get_cells -of_objects $sinks -filter "is_sequential || is_memory"]] == 0} {
        lappend trunk_nets [get_name $root_net]
    }
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
    puts "trunk net $net"
}

# Branches at the same rule
# Every other clock net that drives only cells of the tree takes the rule as well. Such a net can
# run far beyond the tree builder's estimate, as into the SRAM pin channel, which it can enter only
# from its open end, and at single width its slew then nears the clock-path limit.
foreach net [get_nets -hierarchical clknet_*] {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0 || [get_name $net] in $trunk_nets} continue
    if {[llength [get_cells -of_objects $loads -filter "is_sequential || is_memory || is_macro"]] > 0} continue
    assign_ndr -ndr clock_trunk -net [get_name $net]
    puts "branch net [get_name $net]"
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints

repair_after_tree
