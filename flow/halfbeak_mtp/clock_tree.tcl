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
# spine, and the wire from the pin buffer climbs the channel alone.
set channel_x [expr {([[sector_box u_sector0] xMax] + [[sector_box u_sector1] xMin]) / 2.0 / $dbu}]
set spine_bottom [expr {double([[sector_box u_sector0] yMax]) / $dbu}]
set clock_net [get_nets -of_objects [get_ports clk]]
set root [insert_buffer -buffer_cell sg13g2_buf_16 -net $clock_net -location [list $channel_x [expr {$spine_bottom + 20.0}]] \
    -buffer_name clk_root -net_name clk_root]
set_dont_touch $root
puts "root buffer [get_full_name $root]"

# Pin buffers
# Each clock pin drives one sg13g2_buf_16 in the row kept for them at the foot of
# the channel, and that buffer drives the wire up to the spine, clk's west of reg_clk's.
set clock_row [lsearch -inline -exact -index 0 [lmap row [$block getRows] {list [$row getName] $row}] clock_pin_row]
set clock_row [lindex $clock_row 1]
if {$clock_row eq {}} {
    error "no row clock_pin_row"
}
set row_box [$clock_row getBBox]
set buffer_x [$row_box xMin]
foreach port {clk reg_clk} {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects [get_ports $port]] \
        -location [list [expr {double($buffer_x) / $dbu}] [expr {double([$row_box yMin]) / $dbu}]] \
        -buffer_name ${port}_pin -net_name ${port}_pin]
    set inst [$block findInst [get_full_name $buffer]]
    $inst setOrient [$clock_row getOrient]
    $inst setLocation $buffer_x [$row_box yMin]
    $inst setPlacementStatus FIRM
    set_dont_touch $buffer
    set buffer_x [expr {$buffer_x + [[$inst getMaster] getWidth]}]
    puts "pin buffer [get_full_name $buffer] at [expr {double([[$inst getBBox] xMin]) / $dbu}]"
}

# Trees
# Fanout is limited to 8 in the kit, on clock nets too. The sectors' models carry their own
# insertion delay, which the tree builder balances the top's registers against.
estimate_parasitics -placement
# The tree aims at 80 ps at the registers. Left to itself it takes the constraints' clock-path
# limit as its aim, and its inner nets then reached that limit once routed.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -max_slew 0.08 -apply_ndr none -no_gate_clones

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

# Branches at the same rule
# Every other clock net that drives only cells of the tree takes the rule as well. Such a net can
# run far beyond the tree builder's estimate, and at single width its slew then nears the clock-path limit.
foreach net [get_nets -hierarchical clknet_*] {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0 || [dict exists $trunk_nets [get_name $net]]} continue
    if {[llength [get_cells -of_objects $loads -filter "is_sequential || is_memory || is_macro"]] > 0} continue
    assign_ndr -ndr clock_trunk -net [get_name $net]
    puts "branch net [get_name $net]"
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints

repair_after_tree
