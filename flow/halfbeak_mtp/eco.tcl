# halfbeak_mtp timing ECO on the routed database, judged on extracted wires

set ::timing_corners {slow fast}
set ::scan_enable_free 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_top_stage 5_3_route

# Hold keeps 0.1 ns in hand here, as in the stages before. The port budgets count from the mean
# clock arrival of the registers that the session sees, and across the hierarchy, with the sectors'
# own registers counted, that mean came 80 ps earlier at the fast corner, so link inputs repaired
# with 0.05 ns in hand missed hold there by 4 ps.
eco_on_routes TopMetal2 0.1

# Gates that the antenna repair left exposed
# With TopMetal2 kept clear beside the supply lines, the repair found no jumper for the longest input
# wires, which climb to TopMetal1 through the centre channel from a port to a buffer in the spine,
# and placed no diode on them. Each gate that the check still names gets a diode beside it, and only
# the changed nets are routed again.
proc exposed_gates {report} {
    set found {}
    set net ""
    set pin ""
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)/\S+ } $line -> inst]} {
            set pin $inst
        } elseif {$pin ne "" && [string match "*VIOLATED*" $line]} {
            lappend found $net $pin
            set pin ""
        }
    }
    close $file
    return $found
}

set exposed [exposed_gates [stage_path 5_4_eco antenna.rpt]]
puts "gates left exposed by the antenna repair: [expr {[llength $exposed] / 2}]"
if {[llength $exposed] > 0} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    remove_fillers
    global_route -start_incremental
    set count 0
    foreach {net_name inst_name} $exposed {
        set diode [odb::dbInst_create $block $diode_master "exposed_diode_[incr count]"]
        [$diode findITerm A] connect [$block findNet $net_name]
        $diode setLocation {*}[[$block findInst $inst_name] getLocation]
        $diode setPlacementStatus PLACED
    }
    global_connect
    detailed_placement
    global_route -end_incremental
    place_fillers
    route_detailed 5_4_eco TopMetal2
    if {[check_antennas -report_file [stage_path 5_4_eco antenna.rpt]] > 0} {
        error "antenna violations remain after the diodes at exposed gates"
    }
    save_stage 5_4_eco
    extract_stage [stage_path 5_4_eco spef]
    set report [stage_path 5_4_eco timing.rpt]
    report_worst_slack -max -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    report_tns -digits 3 >> $report
}
