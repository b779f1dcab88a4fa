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
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none -no_gate_clones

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

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints

repair_after_tree
