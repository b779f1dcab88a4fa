# halfbeak_mtp floorplan: four sectors around the spine, keep-out, pins, scan flops

source [file join [file dirname [info script]] setup.tcl]

read_kit_views [list $sector_lef] [list $sector_lib]
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# sizes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sector_master [[ord::get_db] findMaster mtp_sector]
set sector_width [expr {double([$sector_master getWidth]) / $dbu}]
set sector_height [expr {double([$sector_master getHeight]) / $dbu}]
set row_height 3.78
set site_width 0.48
set channel 40.0
set corridor 50.0
set core_width [expr {ceil((2 * $sector_width + $channel) / $site_width) * $site_width}]

# The keep-out is 5% of the core, and the spine holds it with a corridor above
# and below, so the spine height depends on itself. A few rounds settle it.
set spine 700.0
for {set round 0} {$round < 6} {incr round} {
    set keepout [expr {sqrt(0.05 * $core_width * (2 * $sector_height + $spine))}]
    set spine [expr {$keepout + 2 * $corridor}]
}
set core_height [expr {ceil((2 * $sector_height + $spine) / $row_height) * $row_height}]
set spine [expr {$core_height - 2 * $sector_height}]
set keepout [expr {round(sqrt(0.05 * $core_width * $core_height) / $site_width) * $site_width}]

# Margins hold the supply ring: offset, two rails with a gap, and a clearance
# to the die edge. Rails are 90 um of TopMetal1 west and east, 30 um of
# TopMetal2 north and south.
set ring_offset 10.0
set ring_gap 10.0
set ring_side 90.0
set ring_end 30.0
set side_margin [expr {ceil(($ring_offset + 2 * $ring_side + $ring_gap + 10.0) / $site_width) * $site_width}]
set end_margin [expr {ceil(($ring_offset + 2 * $ring_end + $ring_gap + 10.0) / $row_height) * $row_height}]

set core_x [expr {$side_margin}]
set core_y [expr {$end_margin}]
set die_width [expr {$core_width + 2 * $side_margin}]
set die_height [expr {$core_height + 2 * $end_margin}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $kit_platform/make_tracks.tcl
set_routing_layers -signal $signal_layers

# sectors: south ones upright, north ones mirrored, pin edges on the spine
set spine_bottom [expr {$core_y + $sector_height}]
set spine_top [expr {$spine_bottom + $spine}]
set east_x [expr {$core_x + $sector_width + $channel}]
place_macro -macro_name u_sector0 -location [list $core_x $core_y] -orientation R0 -exact
place_macro -macro_name u_sector1 -location [list $east_x $core_y] -orientation R0 -exact
place_macro -macro_name u_sector2 -location [list $core_x $spine_top] -orientation MX -exact
place_macro -macro_name u_sector3 -location [list $east_x $spine_top] -orientation MX -exact
foreach sector [get_cells u_sector*] {
    [$block findInst [get_full_name $sector]] setPlacementStatus FIRM
}
cut_rows -halo_width_x 2.0 -halo_width_y 0.0

# The spine's rows next to the sectors come out too. Their outer rails would
# reach 0.22 um into the sectors' Metal1 obstruction, which the router counts
# as a short.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == round($spine_bottom * $dbu) || [$box yMax] == round($spine_top * $dbu)} {
        odb::dbRow_destroy $row
    }
}

# The centre channel holds no rows outside the spine. The south pins climb it
# on Metal2 to Metal5, and with rows, repair filled it with their buffers and
# the rails' via stacks took its tracks, so global routing overflowed there.
set channel_x1 [expr {round(($core_x + $sector_width) * $dbu)}]
set channel_x2 [expr {round($east_x * $dbu)}]
set clock_row {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set outside_spine [expr {[$box yMax] <= round($spine_bottom * $dbu) || [$box yMin] >= round($spine_top * $dbu)}]
    if {$outside_spine && [$box xMin] >= $channel_x1 && [$box xMax] <= $channel_x2} {
        if {[$box yMin] == [[$block getCoreArea] yMin]} {
            set clock_row [list [$row getSite] [$row getOrient] [$box yMin]]
        }
        odb::dbRow_destroy $row
    }
}

# The bottom row of the channel keeps room for two sg13g2_buf_16 alone, one for
# each clock pin. The clk and reg_clk pins are some 830 um south of the spine, and
# without a buffer at the pin the wire up the channel hangs on the chip's driver,
# which at the boundary's strength reaches the root with too slow an edge. The row
# is exactly two buffers wide, so no other cell finds room in it.
if {$clock_row eq {}} {
    error "no row at the foot of the centre channel"
}
set clock_sites 50
set clock_row_x [expr {round(($core_x + floor(($sector_width + $channel / 2 - 7.0) / $site_width) * $site_width) * $dbu)}]
lassign $clock_row site orient clock_row_y
odb::dbRow_create $block clock_pin_row $site $clock_row_x $clock_row_y $orient HORIZONTAL $clock_sites [$site getWidth]

# keep-out for the process and temperature monitor
set keepout_x1 [expr {$core_x + round(0.38 * $core_width / $site_width) * $site_width - $keepout / 2}]
set keepout_y1 [expr {$spine_bottom + $corridor}]
set keepout_x2 [expr {$keepout_x1 + $keepout}]
set keepout_y2 [expr {$keepout_y1 + $keepout}]
create_blockage -region [list $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]
foreach layer {Metal1 Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}] \
        [expr {round($keepout_x2 * $dbu)}] [expr {round($keepout_y2 * $dbu)}]
}

# Rows under the keep-out and in the corridors above and below it are split at
# its sides, so that neither cells nor Metal1 rails land there. A rail on the
# keep-out's edge would be cut by the obstruction and leave the cells of the
# next row unpowered. The corridors carry the wires that pass the keep-out on
# Metal2 to Metal4. With rows, repair filled them with buffers of the passing
# nets, and global routing overflowed there. The outermost rows left beside
# the sectors stay whole, since the grid cannot join a rail cut short there to
# its straps.
set keepout_box [odb::Rect [expr {round(($keepout_x1 - 2.0) * $dbu)}] [expr {round(($spine_bottom + 2 * $row_height) * $dbu)}] \
    [expr {round(($keepout_x2 + 2.0) * $dbu)}] [expr {round(($spine_top - 2 * $row_height) * $dbu)}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {![$box overlaps $keepout_box] || [$box yMax] <= [$keepout_box yMin] || [$box yMin] >= [$keepout_box yMax]} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$site getWidth]
    set west_sites [expr {([$keepout_box xMin] - [$box xMin]) / $step}]
    set east_start [expr {[$box xMin] + int(ceil(double([$keepout_box xMax] - [$box xMin]) / $step)) * $step}]
    set east_sites [expr {([$box xMax] - $east_start) / $step}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $step
    }
}

# pins: links west and candidates east along the spine, the rest south
set clock_x [expr {round(($core_x + $sector_width + $channel / 2) / 0.42) * 0.42}]
place_pin -pin_name clk -layer Metal2 -location [list $clock_x 0.5] -pin_size {0.3 1.0}
set_io_pin_constraint -pin_names [get_ports link_*] -region left:[expr {$spine_bottom + 10}]-[expr {$spine_top - 10}]
set_io_pin_constraint -pin_names [get_ports cand_*] -region right:[expr {$spine_bottom + 10}]-[expr {$spine_top - 10}]
set south_ports [get_ports {rst_n reg_clk reg_rst_n reg_* scan_*}]
set_io_pin_constraint -pin_names $south_ports -region bottom:[expr {$clock_x - 240}]-[expr {$clock_x + 240}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# The top's flops become scan flops now, because the power grid is not yet built
puts "scan flops: [swap_scan_flops scan_en $off_chain_patterns]"

save_stage 2_1_floorplan
