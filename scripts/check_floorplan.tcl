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

check_$::env(CHECK_LEVEL)
check_constraints
check_legal_placement
check_supplies

puts $report "$failures failed"
close $report
if {$failures > 0} {
    error "floorplan check: $failures failed"
}
