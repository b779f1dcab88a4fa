# halfbeak_mtp clock trees, sector trunks and timing repair at the slow and fast corners

set ::timing_corners {slow fast}
set ::scan_enable_free 1
source [file join [file dirname [info script]] setup.tcl]
load_top_stage 3_3_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock gates
# The kit bars sg13g2_slgcp_1 from new logic, but the tree builder must keep the instantiated gates.
unset_dont_use sg13g2_slgcp_1

# Root buffer
# The clk pin sits on the centre line of the channel, so the root goes where the channel meets the
# spine, and the wire from the pin climbs the channel alone.
set channel_x [expr {([[sector_box u_sector0] xMax] + [[sector_box u_sector1] xMin]) / 2.0 / $dbu}]
set spine_bottom [expr {double([[sector_box u_sector0] yMax]) / $dbu}]
set clock_net [get_nets -of_objects [get_ports clk]]
set root [insert_buffer -buffer_cell sg13g2_buf_16 -net $clock_net -location [list $channel_x [expr {$spine_bottom + 20.0}]] \
    -buffer_name clk_root -net_name clk_root]
set_dont_touch $root
puts "root buffer [get_full_name $root]"

# Trees
# Fanout is limited to 8 in the kit, on clock nets too. The sectors' models carry their own
# insertion delay, which the tree builder balances the top's registers against.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none -no_gate_clones

# Sector trunks at double width and spacing
# Every net from the clk pin to a sector's clk pin, through the root and any buffers that the
# tree builder put between them.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets {}
foreach sector {u_sector0 u_sector1 u_sector2 u_sector3} {
    set pin [get_pins $sector/clk]
    while {1} {
        set net [get_nets -of_objects $pin]
        dict set trunk_nets [get_full_name $net] 1
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 0} break
        set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
}
foreach net [dict keys $trunk_nets] {
    assign_ndr -ndr clock_trunk -net $net
    puts "trunk net $net"
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints

repair_after_tree
