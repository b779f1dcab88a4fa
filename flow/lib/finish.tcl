# Steps from the clock tree to the hand-off that both levels take alike. Each level's script loads
# its stage, does what is its own, and calls these.

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Clock nets are sized to four fifths of the constraints' clock-path limit at the slow corner
# (0.225 ns), since the wires grow from estimate to route and the sign-off extraction takes the
# largest RC.
set clock_slew_aim 0.18

# A clock buffer or inverter whose net reaches a pin beyond the aim, on the parasitics that the
# session holds, is swapped for the next size of its family. The tree builder sizes its cells on
# its own estimate and leaves some long branches slow.
proc size_clock_drivers {} {
    global clock_slew_aim
    set resized 0
    for {set round 0} {$round < 4} {incr round} {
        set swaps {}
        foreach inst [get_cells -hierarchical *] {
            if {![regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} [get_property $inst ref_name] -> family size] || $size >= 16} {
                continue
            }
            set output [get_pins -of_objects $inst -filter "direction == output"]
            if {![sta::is_clock $output]} continue
            set worst [get_property $output slew_max]
            foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
                set worst [expr {max($worst, [get_property $load slew_max])}]
            }
            if {$worst > $clock_slew_aim} {
                lappend swaps [list $inst ${family}_[expr {$size * 2}] $worst]
            }
        }
        if {[llength $swaps] == 0} break
        foreach swap $swaps {
            lassign $swap inst master worst
            puts [format "clock driver %s to %s, slew %.3f ns" [get_full_name $inst] $master $worst]
            replace_cell $inst $master
        }
        incr resized [llength $swaps]
    }
    puts "clock drivers resized: $resized"
}

# Timing repair once the tree is built, on wires estimated from placement. Hold is repaired with
# 0.1 ns in hand, which the SRAM inputs need at the fast corner.
proc repair_after_tree {} {
    estimate_parasitics -placement
    size_clock_drivers
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup
    repair_timing -hold -hold_margin 0.1
    detailed_placement
    check_placement -verbose

    estimate_parasitics -placement
    report_stage 4_1_cts
    report_clock_skew >> [stage_path 4_1_cts timing.rpt]
    report_worst_slack -min -digits 3 >> [stage_path 4_1_cts timing.rpt]
    save_stage 4_1_cts
}

# Timing repair on the global routes, then antenna repair, with only the changed nets routed again
proc repair_on_routes {} {
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    global_route -start_incremental
    size_clock_drivers
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup
    repair_timing -hold -hold_margin 0.1
    detailed_placement
    global_route -end_incremental

    repair_antennas sg13g2_antennanp -ratio_margin 10
    check_antennas -report_file [stage_path 5_1_grt antenna.rpt]

    estimate_parasitics -global_routing
    report_stage 5_1_grt
    report_worst_slack -min -digits 3 >> [stage_path 5_1_grt timing.rpt]
    save_stage 5_1_grt
}

# Plain fillers only, because the kit's decap cells break rule M1.b beside some cells
proc place_fillers {} {
    global fillers
    filler_placement $fillers
    global_connect
    check_placement -verbose
}

proc route_detailed {stage top_layer} {
    detailed_route -output_drc [stage_path $stage drc.rpt] -bottom_routing_layer Metal2 -top_routing_layer $top_layer \
        -verbose 1
}

# Parasitics extracted from the database as it stands, written beside the stage and read back
proc extract_stage {spef} {
    global kit_platform
    extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# Timing ECO on the routed database, judged on extracted wires. Fillers come out so that new cells
# find room, and only the nets that changed are routed again. Wires that the route lengthened past
# the guides get a diode or a bridge on the detailed route.
proc eco_on_routes {top_layer {hold_margin 0.05}} {
    extract_stage [stage_path 5_3_route spef]
    set report [stage_path 5_4_eco timing.rpt]
    report_worst_slack -max -digits 3 > $report
    report_worst_slack -min -digits 3 >> $report
    report_tns -digits 3 >> $report

    remove_fillers
    global_route -start_incremental
    size_clock_drivers
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    repair_antennas sg13g2_antennanp -ratio_margin 10

    place_fillers
    route_detailed 5_4_eco $top_layer
    if {[check_antennas] > 0} {
        repair_antennas sg13g2_antennanp -ratio_margin 10
        route_detailed 5_4_eco $top_layer
    }
    check_antennas -report_file [stage_path 5_4_eco antenna.rpt]
    save_stage 5_4_eco

    extract_stage [stage_path 5_4_eco spef]
    report_worst_slack -max -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    report_tns -digits 3 >> $report
    report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $report
}

# Hand-off: database, DEF and netlists, then parasitics. The database and DEF are written ahead of
# extraction, which drops the router's patches.
proc write_final {final_dir} {
    write_db $final_dir/final.odb
    write_def $final_dir/final.def
    write_verilog -remove_cells {sg13g2_fill_*} $final_dir/final.v
    write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $final_dir/final_pg.v
    extract_stage $final_dir/final.spef
}

# Timing at each corner on the extracted wires; extra is a script of further reports into $report
proc report_final {final_dir {extra {}}} {
    set report $final_dir/timing.rpt
    report_worst_slack -max -digits 3 > $report
    report_worst_slack -min -digits 3 >> $report
    report_tns -digits 3 >> $report
    foreach corner $::timing_corners {
        report_checks -corner $corner -path_delay max -digits 3 >> $report
        report_checks -corner $corner -path_delay min -digits 3 >> $report
    }
    if {$extra ne ""} {
        uplevel #0 [list set report $report]
        uplevel #0 $extra
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_clock_skew -digits 3 >> $report
    report_design_area >> $report
    check_antennas -report_file $final_dir/antenna.rpt
}

# Clock trunks: each net under a non-default rule, with its wire length at the rule's width and the
# length below it, which is left only where the router enters a pin
proc report_trunks {file} {
    set trunks [open $file w]
    set shape [odb::dbShape]
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
        set rule_widths {}
        foreach layer_rule [$rule getLayerRules] {
            dict set rule_widths [[$layer_rule getLayer] getName] [$layer_rule getWidth]
        }
        set wide 0.0
        set narrow 0.0
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set box [$shape getBox]
            set length [expr {max([$box dx], [$box dy]) / 1000.0}]
            if {min([$box dx], [$box dy]) >= [dict get $rule_widths [[$shape getTechLayer] getName]]} {
                set wide [expr {$wide + $length}]
            } else {
                set narrow [expr {$narrow + $length}]
            }
        }
        puts $trunks [format "%-40s %s wide %.1f um narrow %.1f um" [$net getName] [$rule getName] $wide $narrow]
    }
    close $trunks
}
