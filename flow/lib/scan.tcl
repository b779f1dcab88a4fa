# Scan insertion by database edits: swap after the floorplan, stitch by location after global placement

# Plain flop and its scan twin; both keep every pin of the plain one
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc scan_twin {master_name} {
    global scan_twins
    if {[dict exists $scan_twins $master_name]} {
        return [dict get $scan_twins $master_name]
    }
    return ""
}

# Patterns match the name without the escapes that the database puts before brackets
proc kept_off_chains {inst_name patterns} {
    set plain_name [string map [list "\\" ""] $inst_name]
    foreach pattern $patterns {
        if {[string match $pattern $plain_name]} {
            return 1
        }
    }
    return 0
}

# Standard-cell area once every flop but those kept off the chains is a scan flop
proc scan_cell_area {off_chain_patterns} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set twin [scan_twin [$master getName]]
        if {$twin ne "" && ![kept_off_chains [$inst getName] $off_chain_patterns]} {
            set master [$db findMaster $twin]
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Each flop is replaced in place by its twin under the same name, with its scan enable on enable_port
# and its scan input left open for stitching.
proc swap_scan_flops {enable_port off_chain_patterns} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [port_net $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        set name [$inst getName]
        if {$twin eq "" || [kept_off_chains $name $off_chain_patterns]} {
            continue
        }
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set pins [[$iterm getMTerm] getName] $net
            }
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $pins {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $enable_net
        if {$status ne "NONE"} {
            $scan_inst setOrient $orient
            $scan_inst setLocation {*}$location
            $scan_inst setPlacementStatus $status
        }
        incr swapped
    }
    return $swapped
}

proc port_net {port_name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $port connect $net
    }
    return $net
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SCE] ne "NULL" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops are cut into equal vertical bands, one a chain, in the order of the scan ports from west to east.
# Each band runs down its west half and back up its east half in rows of row_height, snaking, so that
# both ends of a chain lie at the edge that holds the scan ports.
proc order_scan_chains {flops chain_count row_height_um} {
    set dbu [[ord::get_db_block] getDefUnits]
    set row_height [expr {round($row_height_um * $dbu)}]
    set placed [lmap inst $flops { list $inst {*}[inst_centre $inst] }]
    set placed [lsort -integer -index 1 $placed]
    set total [llength $placed]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set band [lrange $placed [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
        set half [expr {[llength $band] / 2}]
        set down [snake_rows [lrange $band 0 [expr {$half - 1}]] $row_height -decreasing]
        set up [snake_rows [lrange $band $half end] $row_height -increasing]
        lappend chains [concat $down $up]
    }
    return $chains
}

proc snake_rows {cells row_height direction} {
    set rows {}
    foreach cell $cells {
        dict lappend rows [expr {[lindex $cell 2] / $row_height}] $cell
    }
    set order {}
    set east 1
    foreach row [lsort -integer $direction [dict keys $rows]] {
        set by_x [lsort -integer -index 1 [dict get $rows $row]]
        if {!$east} {
            set by_x [lreverse $by_x]
        }
        foreach cell $by_x {
            lappend order [lindex $cell 0]
        }
        set east [expr {!$east}]
    }
    return $order
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[string tolower $pin]"]
        $iterm connect $net
    }
    return $net
}

# A net that no longer loads anything loses its driver, back through buffers to the tie cell. Left
# in place, such a net keeps the port's name and is read as a second driver of the port.
proc remove_unloaded_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq ""} {
            return
        }
        set master_name [[$driver getMaster] getName]
        if {![string match "sg13g2_buf_*" $master_name] && ![string match "sg13g2_tie*" $master_name]} {
            return
        }
        set input_net NULL
        set input [$driver findITerm A]
        if {$input ne "NULL"} {
            set input_net [$input getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input_net
    }
}

# A scan output that the RTL drives low loses its tie cell and takes the last flop of its chain
proc connect_scan_chain {flops in_port out_port} {
    set block [ord::get_db_block]
    set net [port_net $in_port]
    foreach inst $flops {
        set scan_input [$inst findITerm SCD]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $net
        set net [output_net $inst Q]
    }
    set out [$block findBTerm $out_port]
    set old_net [$out getNet]
    if {$old_net ne "NULL"} {
        $out disconnect
        remove_unloaded_drivers $old_net
    }
    $out connect $net
}
