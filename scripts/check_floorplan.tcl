# Floorplan and scan targets of a placed level, and the flow's gates on constraints, macros and supplies

source $::env(LEVEL_DIR)/setup.tcl
read_kit_views
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $::env(CHECK_REPORT) w]
set failures 0

proc expect {name passed detail} {
    global report failures
    set verdict [expr {$passed ? "pass" : "FAIL"}]
    puts $report [format "%-4s  %-34s %s" $verdict $name $detail]
    if {!$passed} {
        incr failures
    }
}

proc um {dbu_value} {
    global dbu
    return [expr {double($dbu_value) / $dbu}]
}

proc within {value low high} {
    return [expr {$value >= $low && $value <= $high}]
}

proc port_box {name} {
    set port [[ord::get_db_block] findBTerm $name]
    return [$port getBBox]
}

proc port_x {name} {
    set box [port_box $name]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc layer_number {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# The driver of a net seen through buffers and inverters, which repair puts on chains and enables.
# An odd count of inverters on the way counts as a break.
proc driver_through_buffers {net} {
    set inverted 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_inv_*" $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match "sg13g2_buf_*" $master]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    if {$inverted} {
        return "inverted"
    }
    return [expr {$driver eq "" ? $net : $driver}]
}

# Gates of every level

proc check_constraints {} {
    # Any warning while reading the constraints stops read_constraints
    if {[catch {read_constraints} message]} {
        expect "constraints read cleanly" 0 $message
        return
    }
    expect "constraints read cleanly" 1 "no constraint matches nothing"
    estimate_parasitics -placement
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
    set clean [expr {[string trim $text] eq ""}]
    expect "every endpoint constrained" $clean [expr {$clean ? "check_setup clean" : [string range [string trim $text] 0 300]}]
}

proc check_legal_placement {} {
    set legal [expr {![catch {check_placement -verbose} message]}]
    expect "placement legal, macros included" $legal [expr {$legal ? "check_placement clean" : $message}]
}

proc check_supplies {} {
    foreach net {VDD VSS} {
        set joined [expr {![catch {check_power_grid -net $net} message]}]
        expect "supply $net connected" $joined [expr {$joined ? "check_power_grid clean" : $message}]
    }
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    expect "every supply pin on a net" [expr {[llength $open] == 0}] "[llength $open] open [lrange $open 0 4]"
}

proc check_scan_chains {chain_count off_chain_patterns} {
    set block [ord::get_db_block]
    set flops [scan_flops]
    set on_chain {}
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set out [$block findBTerm "scan_out\[$chain\]"]
        set length 0
        set broken ""
        set driver [driver_through_buffers [$out getNet]]
        set last [expr {[string match "*dbITerm*" $driver] ? [$driver getInst] : ""}]
        if {$last ne "" && [kept_off_chains [$last getName] $off_chain_patterns]} {
            set broken "ends on a synchronizer first stage [$last getName]"
        }
        while {$broken eq ""} {
            if {$driver eq "inverted"} {
                set broken "inverts after flop $length"
                break
            }
            if {[string match "*dbNet*" $driver]} {
                set source [lindex [$driver getBTerms] 0]
                if {$source eq "" || [$source getName] ne "scan_in\[$chain\]"} {
                    set broken "starts at [$driver getName], not scan_in\[$chain\]"
                }
                break
            }
            set inst [$driver getInst]
            if {[[$driver getMTerm] getName] ne "Q" || [[$inst getMaster] findMTerm SCD] eq "NULL"} {
                set broken "passes [$inst getName]/[[$driver getMTerm] getName]"
                break
            }
            if {[dict exists $on_chain [$inst getName]]} {
                set broken "meets [$inst getName] twice"
                break
            }
            dict set on_chain [$inst getName] $chain
            incr length
            set driver [driver_through_buffers [[$inst findITerm SCD] getNet]]
        }
        expect "scan chain $chain" [expr {$broken eq ""}] "$length flops $broken"
        lappend lengths $length
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    expect "scan chains balanced" [expr {$spread <= 1}] "lengths $lengths"
    set missed [llength [lmap inst $flops { if {[dict exists $on_chain [$inst getName]]} continue; set inst }]]
    expect "every scan flop on a chain" [expr {$missed == 0}] "[llength $flops] scan flops, $missed off the chains"

    set plain {}
    set wrong_enable 0
    foreach inst [$block getInsts] {
        if {[scan_twin [[$inst getMaster] getName]] ne "" && ![kept_off_chains [$inst getName] $off_chain_patterns]} {
            lappend plain [$inst getName]
        }
    }
    foreach inst $flops {
        set source [driver_through_buffers [[$inst findITerm SCE] getNet]]
        if {![string match "*dbNet*" $source] || [lsearch -exact [lmap port [$source getBTerms] { $port getName }] scan_en] < 0} {
            incr wrong_enable
        }
    }
    expect "every flop but sync first stages scanned" [expr {[llength $plain] == 0}] "[llength $plain] plain [lrange $plain 0 3]"
    expect "scan_en reaches every scan enable" [expr {$wrong_enable == 0}] "$wrong_enable scan flops elsewhere"
}

# mtp_sector

proc check_mtp_sector {} {
    global block dbu sram_master signal_layers supply_layer scan_chain_count off_chain_patterns
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set core_width [um [$core dx]]
    set core_height [um [$core dy]]

    # Core shape and utilisation
    set aspect [expr {$core_width / $core_height}]
    expect "core aspect 1.6:1" [within $aspect 1.55 1.65] [format "%.1f x %.1f um, %.3f" $core_width $core_height $aspect]
    set cell_area 0.0
    set macro_area 0.0
    set srams {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            if {[$master getName] eq $sram_master} {
                lappend srams $inst
            }
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set utilisation [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
    expect "utilisation near 52%" [within $utilisation 50.0 56.0] \
        [format "%.1f%% (cells %.0f um2, macros %.0f um2)" $utilisation $cell_area $macro_area]

    # SRAM block in the south-west corner
    expect "four SRAMs" [expr {[llength $srams] == 4}] "[llength $srams] $sram_master"
    set lower {}
    set upper {}
    foreach inst $srams {
        set box [$inst getBBox]
        set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
        set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
        expect "[$inst getName] placed" [expr {$on_grid && $fixed}] \
            [format "%s at %.3f %.3f, %s" [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [$inst getPlacementStatus]]
        if {[$inst getOrient] eq "MX"} {
            lappend lower $inst
        } elseif {[$inst getOrient] eq "R0"} {
            lappend upper $inst
        }
    }
    expect "lower pair MX, upper pair R0" [expr {[llength $lower] == 2 && [llength $upper] == 2}] \
        "[llength $lower] MX, [llength $upper] R0"
    if {[llength $lower] == 2 && [llength $upper] == 2} {
        set lower_top [tcl::mathfunc::min {*}[lmap inst $lower { [$inst getBBox] yMax }]]
        set lower_bottom [tcl::mathfunc::max {*}[lmap inst $lower { [$inst getBBox] yMin }]]
        set upper_bottom [tcl::mathfunc::max {*}[lmap inst $upper { [$inst getBBox] yMin }]]
        set west [tcl::mathfunc::min {*}[lmap inst $srams { [$inst getBBox] xMin }]]
        set channel [um [expr {$upper_bottom - $lower_top}]]
        expect "pin channel about 90 um" [within $channel 85.0 100.0] [format "%.2f um" $channel]
        expect "block flush south-west" [expr {$lower_bottom == [$core yMin] && $west == [$core xMin]}] \
            [format "west %.3f, south %.3f, core %.3f %.3f" [um $west] [um $lower_bottom] [um [$core xMin]] [um [$core yMin]]]
        foreach inst $srams {
            set pin_y [[[$inst findITerm A_ADDR\[0\]] getBBox] yMin]
            set box [$inst getBBox]
            set facing [expr {[$inst getOrient] eq "MX" ? [$box yMax] - $pin_y < 1000 : $pin_y - [$box yMin] < 1000}]
            expect "[$inst getName] pins face channel" $facing [format "address pin at y %.2f" [um $pin_y]]
        }
    }

    # Pins on the spine edge
    set north [$die yMax]
    set off_edge {}
    set high_layer {}
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {[$port getSigType] in {POWER GROUND}} {
            set layers [lsort -unique [lmap pin [$port getBPins] { [[lindex [$pin getBoxes] 0] getTechLayer] getName }]]
            expect "supply $name on $supply_layer" [expr {$layers eq [list $supply_layer]}] "layers $layers"
            continue
        }
        if {[[port_box $name] yMax] != $north} {
            lappend off_edge $name
        }
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > [layer_number Metal5]} {
                    lappend high_layer $name
                }
            }
        }
    }
    expect "every signal pin on the north edge" [expr {[llength $off_edge] == 0}] "[llength $off_edge] elsewhere [lrange $off_edge 0 3]"
    expect "signal pins on Metal5 or below" [expr {[llength $high_layer] == 0}] "[llength $high_layer] higher"

    set trip [lmap port [get_ports trip_*] { port_x [get_name $port] }]
    set middle [lmap port [get_ports {cfg_* scan_* rst_n}] { port_x [get_name $port] }]
    set cand [lmap port [get_ports cand_*] { port_x [get_name $port] }]
    set ordered [expr {[tcl::mathfunc::max {*}$trip] < [tcl::mathfunc::min {*}$middle] && \
        [tcl::mathfunc::max {*}$middle] < [tcl::mathfunc::min {*}$cand]}]
    expect "trip_ west, cfg_ and scan_ between, cand_ east" $ordered \
        [format "trip_ to %.0f, between %.0f to %.0f, cand_ from %.0f um" [um [tcl::mathfunc::max {*}$trip]] \
            [um [tcl::mathfunc::min {*}$middle]] [um [tcl::mathfunc::max {*}$middle]] [um [tcl::mathfunc::min {*}$cand]]]
    set clock_offset [expr {abs([port_x clk] - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
    expect "clk at the middle" [expr {$clock_offset < 0.02}] [format "%.1f%% of the width off centre" [expr {100 * $clock_offset}]]

    # Flow settings
    expect "signal layers up to Metal5" [expr {[lindex [split $signal_layers -] end] eq "Metal5"}] $signal_layers
    expect "scan chains on scan_in\[3:0\]" [expr {$scan_chain_count == 4}] "$scan_chain_count chains"
    check_scan_chains $scan_chain_count $off_chain_patterns
}

# halfbeak_mtp

proc box_um {box} {
    return [format "%.2f %.2f %.2f %.2f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc supply_shapes {layer_name} {
    set shapes {}
    foreach net_name {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
                    lappend shapes [list $net_name $wire]
                }
            }
        }
    }
    return $shapes
}

# The segment of a top chain from a sector's scan input back to its port
proc trace_segment {net port_name off_chain_patterns on_chain_name} {
    upvar $on_chain_name on_chain
    set length 0
    while {1} {
        if {$net eq "NULL"} {
            return [list $length "open after $length flops"]
        }
        set driver [driver_through_buffers $net]
        if {$driver eq "inverted"} {
            return [list $length "inverted after $length flops"]
        }
        if {[string match "*dbNet*" $driver]} {
            set source [lindex [$driver getBTerms] 0]
            if {$source eq "" || [$source getName] ne $port_name} {
                return [list $length "starts at [$driver getName], not $port_name"]
            }
            return [list $length ""]
        }
        set inst [$driver getInst]
        if {$length == 0 && [kept_off_chains [$inst getName] $off_chain_patterns]} {
            return [list $length "ends on a synchronizer first stage [$inst getName]"]
        }
        if {[[$driver getMTerm] getName] ne "Q" || [[$inst getMaster] findMTerm SCD] eq "NULL"} {
            return [list $length "passes [$inst getName]/[[$driver getMTerm] getName]"]
        }
        if {[dict exists $on_chain [$inst getName]]} {
            return [list $length "meets [$inst getName] twice"]
        }
        dict set on_chain [$inst getName] 1
        incr length
        set net [[$inst findITerm SCD] getNet]
    }
}

proc check_halfbeak_mtp {} {
    global block dbu signal_layers off_chain_patterns sector_lib
    read_liberty $sector_lib
    set core [$block getCoreArea]
    set die [$block getDieArea]
    expect "die and core" 1 "die [box_um $die], core [box_um $core]"

    # Sectors: south upright, north mirrored, pin edges on the spine
    set expected {u_sector0 R0 u_sector1 R0 u_sector2 MX u_sector3 MX}
    set sectors {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "mtp_sector"} {
            dict set sectors [$inst getName] $inst
        }
    }
    expect "four sectors" [expr {[lsort [dict keys $sectors]] eq {u_sector0 u_sector1 u_sector2 u_sector3}}] \
        [lsort [dict keys $sectors]]
    dict for {name orient} $expected {
        if {![dict exists $sectors $name]} continue
        set inst [dict get $sectors $name]
        set box [$inst getBBox]
        set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
        set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
        set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
        expect "$name $orient, fixed, on grid" [expr {[$inst getOrient] eq $orient && $on_grid && $fixed && $inside}] \
            "[$inst getOrient] at [box_um $box], [$inst getPlacementStatus]"
    }
    if {[dict size $sectors] != 4} {
        return
    }
    set south_west [[dict get $sectors u_sector0] getBBox]
    set south_east [[dict get $sectors u_sector1] getBBox]
    set north_west [[dict get $sectors u_sector2] getBBox]
    set north_east [[dict get $sectors u_sector3] getBBox]
    set rows_aligned [expr {[$south_west yMin] == [$south_east yMin] && [$north_west yMin] == [$north_east yMin] && \
        [$south_west xMin] == [$north_west xMin] && [$south_east xMin] == [$north_east xMin]}]
    expect "sectors in a 2 x 2 array" $rows_aligned "south at [um [$south_west yMin]], north at [um [$north_west yMin]]"

    # Channel and spine
    set channel [um [expr {[$south_east xMin] - [$south_west xMax]}]]
    expect "centre channel 40 um at most" [within $channel 30.0 40.0] [format "%.2f um" $channel]
    set spine_bottom [$south_west yMax]
    set spine_top [$north_west yMin]
    set spine [um [expr {$spine_top - $spine_bottom}]]

    # Keep-out: 5% of the core, at 0.38 of its width on the spine, a corridor above and below
    set blockages [lmap blockage [$block getBlockages] { if {[$blockage isSoft]} continue; $blockage getBBox }]
    expect "one hard placement blockage" [expr {[llength $blockages] == 1}] "[llength $blockages] found"
    if {[llength $blockages] != 1} {
        return
    }
    set keepout [lindex $blockages 0]
    set side_x [um [$keepout getDX]]
    set side_y [um [$keepout getDY]]
    set share [expr {100.0 * $side_x * $side_y / ([um [$core dx]] * [um [$core dy]])}]
    expect "keep-out square, 5% of the core" [expr {abs($side_x - $side_y) < 1.0 && [within $share 4.8 5.2]}] \
        [format "%.2f x %.2f um, %.2f%% at %s" $side_x $side_y $share [box_um $keepout]]
    set across [expr {([$keepout xMin] + [$keepout xMax]) / 2.0 - [$core xMin]}]
    set fraction [expr {$across / [$core dx]}]
    expect "keep-out centre at 0.38 of the core" [within $fraction 0.37 0.39] [format "%.3f" $fraction]
    set below [um [expr {[$keepout yMin] - $spine_bottom}]]
    set above [um [expr {$spine_top - [$keepout yMax]}]]
    expect "50 um corridors above and below" [expr {[within $below 48.0 56.0] && [within $above 48.0 56.0]}] \
        [format "spine %.2f um, %.2f below, %.2f above" $spine $below $above]

    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] && \
            [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
            lappend blocked [[$box getTechLayer] getName]
        }
    }
    set blocked [lsort -unique $blocked]
    expect "Metal1 to Metal4 blocked over the keep-out" [expr {$blocked eq {Metal1 Metal2 Metal3 Metal4}}] "blocked: $blocked"
    set rows_in {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && \
            [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
            lappend rows_in [$row getName]
        }
    }
    expect "no rows in the keep-out" [expr {[llength $rows_in] == 0}] "[llength $rows_in] [lrange $rows_in 0 2]"
    set cells_in {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && \
            [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
            lappend cells_in [$inst getName]
        }
    }
    expect "no cells in the keep-out" [expr {[llength $cells_in] == 0}] "[llength $cells_in] [lrange $cells_in 0 2]"
    set low_supply {}
    set top_level [layer_number TopMetal1]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                set layer [$wire getTechLayer]
                if {[$wire isVia]} {
                    set layer [[$wire getBlockVia] getBottomLayer]
                }
                if {[$layer getRoutingLevel] >= $top_level} continue
                if {[$wire xMin] < [$keepout xMax] && [$wire xMax] > [$keepout xMin] && \
                    [$wire yMin] < [$keepout yMax] && [$wire yMax] > [$keepout yMin]} {
                    lappend low_supply "$net_name [$layer getName]"
                }
            }
        }
    }
    expect "no supply below TopMetal1 over the keep-out" [expr {[llength $low_supply] == 0}] \
        "[llength $low_supply] [lrange $low_supply 0 2]"

    # Pin sides
    set sides {link_* west cand_* east reg_* south scan_* south {clk rst_n reg_clk reg_rst_n} south}
    foreach {patterns side} $sides {
        set wrong {}
        set count 0
        foreach port [get_ports $patterns] {
            set name [get_name $port]
            set box [port_box $name]
            set on_side [dict get [list west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
                south [expr {[$box yMin] == [$die yMin]}]] $side]
            if {$side ne "south"} {
                set on_side [expr {$on_side && [$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top}]
            }
            if {!$on_side} {
                lappend wrong $name
            }
            incr count
        }
        set where [expr {$side eq "south" ? "south edge" : "$side edge beside the spine"}]
        expect "$patterns on the $where" [expr {[llength $wrong] == 0 && $count > 0}] \
            "$count ports, [llength $wrong] elsewhere [lrange $wrong 0 3]"
    }
    set clock_offset [um [expr {abs([port_x clk] - ([$south_west xMax] + [$south_east xMin]) / 2.0)}]]
    expect "clk at the centre channel" [expr {$clock_offset < 5.0}] [format "%.2f um off" $clock_offset]

    # Layers: signals up to TopMetal2, top supply on TopMetal1 only beside the sectors
    set top_layer [lindex [split $signal_layers -] end]
    expect "signal layers up to TopMetal2" [expr {$top_layer eq "TopMetal2"}] $signal_layers
    set high_pins {}
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > [layer_number TopMetal2]} {
                    lappend high_pins [$port getName]
                }
            }
        }
    }
    expect "signal pins on TopMetal2 or below" [expr {[llength $high_pins] == 0}] "[llength $high_pins] higher"
    set over_sectors 0
    foreach shape [supply_shapes TopMetal1] {
        set wire [lindex $shape 1]
        foreach box [list $south_west $south_east $north_west $north_east] {
            if {[$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
                incr over_sectors
            }
        }
    }
    expect "no top TopMetal1 over a sector" [expr {$over_sectors == 0}] "$over_sectors shapes"

    # The kit's TM2.bR: where a line is wider than 2.5 um, lines keep 5 um apart if they run side by
    # side over 50 um
    set lines [lsort -integer -index 1 [lmap shape [supply_shapes TopMetal2] {
        set wire [lindex $shape 1]
        list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
    }]]
    set close 0
    set narrowest ""
    for {set first 0} {$first < [llength $lines]} {incr first} {
        lassign [lindex $lines $first] x1 y1 x2 y2
        for {set second [expr {$first + 1}]} {$second < [llength $lines]} {incr second} {
            lassign [lindex $lines $second] u1 v1 u2 v2
            if {$v1 - $y2 >= 5 * $dbu} break
            set gap [expr {$v1 - $y2}]
            set run [expr {min($x2, $u2) - max($x1, $u1)}]
            set wide [expr {max($y2 - $y1, $v2 - $v1) > 2.5 * $dbu}]
            if {$gap > 0 && $wide && $run > 50 * $dbu} {
                incr close
                set narrowest [format "%.2f um gap over %.1f um at y %.2f" [um $gap] [um $run] [um $y2]]
            }
        }
    }
    expect "TopMetal2 lines 5 um apart (TM2.bR)" [expr {$close == 0}] "$close pairs closer $narrowest"

    # Supply taps: three a rail on each of the north and south ring sides
    set tap_file [file join [file dirname $::env(CHECK_DB)] supply_taps.txt]
    set taps {}
    if {[file exists $tap_file]} {
        set channel_file [open $tap_file]
        set taps [split [string trim [read $channel_file]] \n]
        close $channel_file
    }
    foreach net_name {VDD VSS} {
        set rail_taps [lsearch -all -inline -index 0 $taps $net_name]
        set placed 0
        set north 0
        foreach tap $rail_taps {
            lassign $tap net layer x y
            set x [expr {round($x * $dbu)}]
            set y [expr {round($y * $dbu)}]
            set on_wire 0
            foreach swire [[$block findNet $net] getSWires] {
                foreach wire [$swire getWires] {
                    if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer && \
                        [$wire xMin] <= $x && $x <= [$wire xMax] && [$wire yMin] <= $y && $y <= [$wire yMax] && \
                        ($y < [$core yMin] || $y > [$core yMax])} {
                        set on_wire 1
                    }
                }
            }
            # The ring rails are slit into lines between their via rows, so a column is the
            # TopMetal1 of the net over the tap, in pieces that together reach over the core
            set column 0
            foreach shape [supply_shapes TopMetal1] {
                lassign $shape shape_net wire
                if {$shape_net eq $net && [$wire xMin] <= $x && $x <= [$wire xMax]} {
                    incr column [$wire getDY]
                }
            }
            set fed [expr {$column > [$core dy]}]
            incr placed [expr {$on_wire && $fed}]
            incr north [expr {$y > [$core yMax]}]
        }
        expect "$net_name taps: 3 north, 3 south, on the ring above TopMetal1 columns" \
            [expr {[llength $rail_taps] == 6 && $placed == 6 && $north == 3}] \
            "[llength $rail_taps] taps, $placed on the ring over a column, $north north"
    }

    # Scan: sixteen top segments into the sector chains, and chain 16 between the ports
    set on_chain {}
    set lengths {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set sector_input [[dict get $sectors u_sector[expr {$chain / 4}]] findITerm "scan_in\[[expr {$chain % 4}]\]"]
        lassign [trace_segment [$sector_input getNet] "scan_in\[$chain\]" $off_chain_patterns on_chain] length broken
        expect "top segment $chain" [expr {$broken eq ""}] "$length flops $broken"
        lappend lengths $length
    }
    lassign [trace_segment [[$block findBTerm {scan_out[16]}] getNet] {scan_in[16]} $off_chain_patterns on_chain] length broken
    expect "scan chain 16 on reg_clk" [expr {$broken eq "" && $length > 0}] "$length flops $broken"
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    expect "top segments balanced" [expr {$spread <= 1}] "lengths $lengths"
    set flops [scan_flops]
    set missed [llength [lmap inst $flops { if {[dict exists $on_chain [$inst getName]]} continue; set inst }]]
    expect "every scan flop on a chain" [expr {$missed == 0}] "[llength $flops] scan flops, $missed off the chains"
    set plain {}
    foreach inst [$block getInsts] {
        if {[scan_twin [[$inst getMaster] getName]] ne "" && ![kept_off_chains [$inst getName] $off_chain_patterns]} {
            lappend plain [$inst getName]
        }
    }
    expect "every flop but sync first stages scanned" [expr {[llength $plain] == 0}] "[llength $plain] plain [lrange $plain 0 3]"
}

check_$::env(CHECK_LEVEL)
check_constraints
check_legal_placement
check_supplies

puts $report "$failures failed"
close $report
if {$failures > 0} {
    error "floorplan check: $failures failed"
}
