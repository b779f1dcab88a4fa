# Margin ECO on a routed database: steps that both levels take alike. Each level's script loads the
# released database and calls these.

# The extraction is timed with its capacitance scaled by 1.12 at the slow corner (maximum RC) and by
# 0.88 at the fast one (minimum RC), as in the sign-off runs. Timed with one file for both corners,
# the worst setup slack of the released top came out 0.58 ns better than sign-off's.
proc read_corner_parasitics {spef} {
    set source [open $spef]
    set text [read $source]
    close $source
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
        error "$spef: no capacitance unit of 1 PF to scale"
    }
    foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
        if {[lsearch $::timing_corners $corner] < 0} continue
        set scaled_spef [file rootname $spef]_$corner.spef
        set scaled [open $scaled_spef w]
        puts -nonewline $scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $scaled
        read_spef -corner $corner $scaled_spef
    }
}

# Scan mode is held by case analysis in both modes, so the layout tool gives its nets no transition
# and repairs none, while sign-off times them all the same. At the top the scan_mode net reaches
# all four sectors and came out at 0.85 ns at slow, so the sessions that look for nets over the
# limit time it as a signal. The top's repair rounds keep the case analysis: without it they time
# paths through the scan multiplexers that the functional mode holds still, and read the worst
# setup slack at 0.81 ns where sign-off reads 1.37 ns.
proc time_scan_mode {} {
    set port [get_ports -quiet scan_mode]
    if {$port eq ""} {
        error "no scan_mode port"
    }
    unset_case_analysis $port
}

proc report_eco {report title} {
    set out [open $report a]
    puts $out "\n$title"
    close $out
    report_worst_slack -max -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    report_tns -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# The clock network stays as released
proc hold_clock_network {} {
    set clock_cells {}
    foreach inst [get_cells -hierarchical *] {
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                lappend clock_cells $inst
                break
            }
        }
    }
    set clock_nets [get_nets -of_objects [get_pins -of_objects $clock_cells -filter "direction == output"]]
    set_dont_touch $clock_cells
    set_dont_touch $clock_nets
    puts "clock network cells held: [llength $clock_cells]"
}

# Master and place of every cell, to tell new, resized and moved cells from the rest
proc cell_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $snapshot
}

# Legalization moves only new and resized cells, so the rest keep their wires
proc legalize_changed {before} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
                && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Nets listed in a file, one a line
proc read_net_list {file} {
    set handle [open $file]
    set names [lsort -unique [split [string trim [read $handle]]]]
    close $handle
    return $names
}

# Nets with a pin over the transition limit of the corners loaded, as the timer reports them
proc slew_violator_nets {} {
    with_output_to_variable report { report_check_types -max_slew -violators -no_line_splits }
    set nets {}
    set parsed 0
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $name]
            }
            if {$pin eq ""} {
                error "no pin or port $name, named in the transition report"
            }
            dict set nets [get_full_name [get_nets -of_objects $pin]] 1
            incr parsed
        }
    }
    if {$parsed != [regexp -all {\(VIOLATED\)} $report]} {
        error "read $parsed of [regexp -all {\(VIOLATED\)} $report] lines of the transition report"
    }
    return [dict keys $nets]
}

# Whether a cell may stand at a point, in um: outside placement blockages and blocks
proc placeable {x y} {
    set block [ord::get_db_block]
    set x [expr {round($x * 1000)}]
    set y [expr {round($y * 1000)}]
    set boxes [lmap blockage [$block getBlockages] { $blockage getBBox }]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach box $boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 0
        }
    }
    return 1
}

# A net that is still over the limit is most often routed far longer than the router's estimate,
# as where a wire goes round the top's monitor keep-out, so the estimate shows nothing to repair.
# Each such net gets a buffer on its route, at the wire point farthest from both the driver and the
# farthest load, which is about halfway along the wire, unless its driver is a small buffer or
# inverter, which is sized up.
proc split_nets {names} {
    set block [ord::get_db_block]
    set shape [odb::dbShape]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "net $name, over the transition limit, is not routed in the database"
        }
        set driver {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend driver [$iterm getAvgXY]
            } elseif {[$iterm isInputSignal]} {
                lappend loads [$iterm getAvgXY]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set point [list 1 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {[$bterm getIoType] eq "INPUT"} {
                lappend driver $point
            } else {
                lappend loads $point
            }
        }
        if {[llength $driver] != 1 || [llength $loads] == 0} {
            error "net $name has [llength $driver] drivers and [llength $loads] loads"
        }
        # A weak buffer or inverter that drives the net is made stronger instead, which serves
        # where the wire cannot take a buffer near its middle: in a full corridor the split
        # buffers were legalized hundreds of um away, each round again
        set driver_inst [lindex [lmap iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            $iterm getInst
        }] 0]
        if {$driver_inst ne "" && [regexp {^(sg13g2_(?:buf|inv))_(1|2|4)$} [[$driver_inst getMaster] getName] -> family]} {
            replace_cell [get_cells [$driver_inst getName]] ${family}_8
            puts "net $name: driver [$driver_inst getName] made ${family}_8"
            continue
        }
        lassign [lindex $driver 0] found x0 y0
        set far -1
        foreach load $loads {
            lassign $load found x y
            if {abs($x - $x0) + abs($y - $y0) > $far} {
                set far [expr {abs($x - $x0) + abs($y - $y0)}]
                set x1 $x
                set y1 $y
            }
        }
        # points every 5 um along each wire segment
        set best -1
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set box [$shape getBox]
            set steps [expr {max(1, max([$box dx], [$box dy]) / 5000)}]
            for {set step 0} {$step <= $steps} {incr step} {
                set x [expr {[$box xMin] + [$box dx] * $step / $steps}]
                set y [expr {[$box yMin] + [$box dy] * $step / $steps}]
                set score [expr {min(abs($x - $x0) + abs($y - $y0), abs($x - $x1) + abs($y - $y1))}]
                if {$score > $best} {
                    set best $score
                    set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
                }
            }
        }
        # A wire over the monitor keep-out or a block has no place for the buffer halfway, so the
        # buffer goes beside the driver, where it drives the whole wire in the driver's stead
        if {![placeable {*}$location]} {
            set location [list [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}]]
        }
        insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_8 -location $location \
            -buffer_name eco_split -net_name eco_split
        puts "net $name split at $location"
    }
}

# Only sizes, buffers and cloned gates may change, so pins are not swapped, which also leaves the
# structure of the logic alone, and the last steps of setup repair, which may touch the clock tree,
# are left out. A round at the fast corner alone repairs transitions only, because a hold buffer
# added there could break setup at the slow corner unseen. A round given the nets still over the
# limit splits those and repairs no other transition.
proc repair_margin {setup_margin hold_margin {violators {}} {hold_repair {repair_timing -hold -hold_margin}}} {
    remove_fillers
    global_route -start_incremental
    if {[llength $violators] > 0} {
        split_nets $violators
    } else {
        repair_design -slew_margin 20 -cap_margin 20
    }
    if {[lsearch $::timing_corners slow] >= 0} {
        repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_last_gasp
        {*}$hold_repair $hold_margin
    }
    legalize_changed $::eco_before
    global_route -end_incremental
    repair_antennas sg13g2_antennanp -ratio_margin 10
}

# Gates that the antenna repair left exposed, as net and instance pairs from a check_antennas report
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

# Routing of the changed nets, then antenna repair. Where the repair finds no jumper, as on the
# long input wires that climb to TopMetal1 in the top's centre channel, each gate that the check
# still names gets a diode beside it.
proc route_eco {stage top_layer} {
    place_fillers
    route_detailed $stage $top_layer
    for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
        repair_antennas sg13g2_antennanp -ratio_margin 10
        route_detailed $stage $top_layer
    }
    set report [stage_path $stage antenna.rpt]
    if {[check_antennas -report_file $report] == 0} {
        return
    }
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    remove_fillers
    global_route -start_incremental
    set count [llength [$block getInsts]]
    foreach {net_name inst_name} [exposed_gates $report] {
        set diode [odb::dbInst_create $block $diode_master "diode_${stage}_[incr count]"]
        [$diode findITerm A] connect [$block findNet $net_name]
        $diode setLocation {*}[[$block findInst $inst_name] getLocation]
        $diode setPlacementStatus PLACED
        puts "diode beside $inst_name on $net_name"
    }
    global_connect
    legalize_changed $::eco_before
    global_route -end_incremental
    place_fillers
    route_detailed $stage $top_layer
    if {[check_antennas -report_file $report] > 0} {
        error "antenna violations remain after the diodes at exposed gates, see $report"
    }
}

# Cells added, removed, resized and moved against the released database, fillers aside
proc eco_figures {released} {
    set block [ord::get_db_block]
    set added 0
    set resized 0
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
        if {![dict exists $released $name]} {
            incr added
            continue
        }
        lassign [dict get $released $name] master location
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
        } elseif {$location ne [$inst getLocation]} {
            incr moved
        }
    }
    set removed 0
    dict for {name cell} $released {
        if {[$block findInst $name] eq "NULL" && ![string match sg13g2_fill* [lindex $cell 0]]} {
            incr removed
        }
    }
    return [format "cells added %d, removed %d, resized %d, moved %d" $added $removed $resized $moved]
}
