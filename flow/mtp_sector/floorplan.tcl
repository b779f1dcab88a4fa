# mtp_sector floorplan: core, SRAM block, rows and pins

source $::env(LEVEL_DIR)/setup.tcl
load_netlist $::env(NETLIST)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.48
set row_height 3.78

# Core size
# Utilisation counts the scan netlist, so the flops are sized as their scan twins before the swap.
set cell_area [scan_cell_area $off_chain_patterns]
set srams [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set inst
}]]
set sram_master_db [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]
set macro_area [expr {[llength $srams] * $sram_width * $sram_height}]

set utilisation 0.52
set aspect 1.6
set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set sites [expr {round($aspect * $rows * $row_height / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "core %.2f x %.2f um, cells %.0f um2, macros %.0f um2" $core_width $core_height $cell_area $macro_area]

set margin_x [expr {15 * $site_width}]
set margin_y [expr {2 * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
set_routing_layers -signal $signal_layers

# SRAM block
# Two columns in the south-west corner, flush with the core edges. The lower pair is mirrored so that
# all four pin edges face one channel, whose top is on a row boundary so that its rows are whole.
set column_gap [expr {10 * $site_width}]
set channel [expr {ceil(($sram_height + 90.0) / $row_height) * $row_height - $sram_height}]
set lower_y $margin_y
set upper_y [expr {$margin_y + $sram_height + $channel}]
set west_x $margin_x
set east_x [expr {$margin_x + $sram_width + $column_gap}]
foreach inst $srams x [list $west_x $east_x $west_x $east_x] y [list $lower_y $lower_y $upper_y $upper_y] \
    orient {MX MX R0 R0} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
puts [format "SRAM channel %.2f um" $channel]

# Rows around the macros
# The SRAM n-well reaches 0.23 um past the macro edge, so a flipped row 1.44 um above the lower pair
# put its own n-well 0.83 um from it, under the 1.8 um of rule NW.b1. The vertical halo drops that row.
cut_rows -halo_width_x 2.0 -halo_width_y 2.5 -row_min_width 10.0

# Pins on the spine edge
# Triplets enter at the west end and candidates leave at the east end, with the clock in the middle.
# Bits keep ascending order from west to east, so the top can route each bus straight.
set die_width [expr {$core_width + 2 * $margin_x}]
proc edge_span {from to} {
    global die_width
    return [format "top:%.2f-%.2f" [expr {$from * $die_width}] [expr {$to * $die_width}]]
}
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]] {
            lappend names $port
        }
    }
    return $names
}
set_io_pin_constraint -group -order -region [edge_span 0.02 0.40] \
    -pin_names [port_names {trip_slot trip_valid trip_tag* trip_inner* trip_middle* trip_outer*}]
set_io_pin_constraint -group -order -region [edge_span 0.41 0.49] \
    -pin_names [port_names {rst_n cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_io_pin_constraint -group -order -region [edge_span 0.51 0.59] \
    -pin_names [port_names {cfg_ack cfg_rdata* scan_en scan_mode scan_in* scan_out*}]
set_io_pin_constraint -group -order -region [edge_span 0.60 0.98] \
    -pin_names [port_names {cand_slot cand_valid cand_data*}]
place_pin -pin_name clk -layer Metal4 -location [list [expr {$die_width / 2}] [expr {$core_height + 2 * $margin_y}]] \
    -force_to_die_boundary
place_pins -hor_layers Metal3 -ver_layers Metal4

save_stage 2_1_floorplan
