# mtp_sector antenna diodes at the pins, global route, timing and antenna repair

set ::timing_corners {slow fast}
set ::clock_tree_built 1
source $::env(LEVEL_DIR)/setup.tcl
load_stage 4_1_cts

# Diodes on the inputs
# The sector's abstract carries no antenna values, so the top's wires to an input pin would reach its
# gates unprotected. Each input gets a diode beside its pin, inside the sector.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} {
        continue
    }
    set box [$port getBBox]
    set diode [odb::dbInst_create $block $diode_master "port_diode_[incr diodes]"]
    [$diode findITerm A] connect [$port getNet]
    $diode setLocation [$box xMin] [expr {[$box yMin] - 8 * [$diode_master getHeight]}]
    $diode setPlacementStatus PLACED
}
puts "port diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# Global route
# Metal2 is kept the freest, since every pin is reached from it, and the tracks over the SRAM
# channel are shared by the read data and the straps.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file [stage_path 5_1_grt congestion.rpt] -verbose

# Timing and antennas on the routes
repair_on_routes
