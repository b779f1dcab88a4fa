# Spare cells on a routed database: clusters placed into free sites, and their inputs tied low

# Mix of one cluster, as kind, cell and count
set spare_mix {
    inv   sg13g2_inv_1     2
    nand2 sg13g2_nand2_1   1
    nor2  sg13g2_nor2_1    1
    mux2  sg13g2_mux2_1    1
    xor2  sg13g2_xor2_1    1
    aoi21 sg13g2_a21oi_1   1
    oai21 sg13g2_o21ai_1   1
    buf   sg13g2_buf_2     1
    dff   sg13g2_sdfrbpq_1 2
}
set spare_tie sg13g2_tielo

# The kit's Liberty gives every pin a fanout limit of 8, and a tie serves the inputs within its
# reach in um
set spare_tie_loads 8
set spare_tie_reach_um 40.0

# Rows above and below a cluster's centre, and um along a row, that its cells take first. Where
# the window has no room, it is widened to twice the size. Where that has none either, as for some
# flip-flops in the top's spine, the cell takes the nearest place where its supply stubs meet a
# stub across a rail (see rails.tcl), and is listed, and after that the window is widened to four
# times the size.
set spare_search_rows 12
set spare_search_um 60.0

# Clear space in um around the clock trunks' wires, and around signal wires on Metal1 and their
# vias to Metal2, which a new cell's own Metal1 would short
set spare_trunk_clearance 10.0
set spare_wire_clearance 0.3

# Metal2 spacing (0.21 um) and half the Metal2 pad of a Via1 (0.1 um), with some room for the
# router's access points off the pin's centre line
set spare_access_clearance 0.4

proc spare_dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDefUnits])}]
}

# Keep-outs besides the blocks and placement blockages that index_rail_places takes: the wires of
# the clock trunks with their clearance, and the Metal1 and Via1 shapes of every other routed net,
# by row
proc index_spare_keep_outs {trunk_nets} {
    global spare_trunk_clearance spare_wire_clearance
    set block [ord::get_db_block]
    set trunk_margin [spare_dbu $spare_trunk_clearance]
    set wire_margin [spare_dbu $spare_wire_clearance]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set ::spare_row_origin [[[lindex [$block getRows] 0] getBBox] yMin]
    foreach row [$block getRows] {
        set ::spare_row_origin [expr {min($::spare_row_origin, [[$row getBBox] yMin])}]
    }
    set ::spare_wire_spans [dict create]
    set ::spare_access_spans [dict create]
    set trunk_shapes 0
    set wire_shapes 0
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set trunk [expr {[$net getName] in $trunk_nets}]
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            set box [$shape getBox]
            if {$trunk} {
                lappend ::rail_stub_keep_out [list [expr {[$box xMin] - $trunk_margin}] [expr {[$box yMin] - $trunk_margin}] \
                    [expr {[$box xMax] + $trunk_margin}] [expr {[$box yMax] + $trunk_margin}]]
                incr trunk_shapes
                continue
            }
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer in {Metal2 Via2}} {
                spare_index_span ::spare_access_spans $box
                continue
            }
            if {$layer ne "Metal1"} continue
            set x0 [expr {[$box xMin] - $wire_margin}]
            set x1 [expr {[$box xMax] + $wire_margin}]
            set first [expr {([$box yMin] - $wire_margin - $::spare_row_origin) / $row_height}]
            set last [expr {([$box yMax] + $wire_margin - $::spare_row_origin) / $row_height}]
            for {set row $first} {$row <= $last} {incr row} {
                dict lappend ::spare_wire_spans $row [list $x0 $x1]
            }
            incr wire_shapes
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    set reaches_metal2 [expr {[[$via getBottomLayer] getName] in {Metal1 Metal2}}]
                } else {
                    set reaches_metal2 [expr {[[$sbox getTechLayer] getName] eq "Metal2"}]
                }
                if {$reaches_metal2} {
                    spare_index_span ::spare_access_spans $sbox
                }
            }
        }
    }
    puts "keep-outs: $trunk_shapes trunk shapes, $wire_shapes Metal1 and Via1 shapes"
}

# x spans of a box, in each row that it reaches
proc spare_index_span {spans box} {
    upvar #0 $spans index
    set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set first [expr {([$box yMin] - $::spare_row_origin) / $height}]
    set last [expr {([$box yMax] - $::spare_row_origin) / $height}]
    for {set row $first} {$row <= $last} {incr row} {
        dict lappend index $row [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}

# Metal1 x spans of each input pin of a cell, and of a tie's output, which the router must reach
# through a Via1 clear of the Metal2 above
proc spare_pin_spans {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {![spare_input $mterm] && !([$mterm getSigType] eq "SIGNAL" && [string match *tie* [$master getName]])} continue
        set spans {}
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal1"} continue
                lappend spans [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
            }
        }
        lappend pins $spans
    }
    return $pins
}

# Whether every such pin, with the cell at x in the row at row_y in the given orientation, has a
# point that a Via1 can take: at least the spacing and half the via's Metal2 pad from any Metal2 or
# Via2 shape that overlaps the pin's height
proc spare_pins_reachable {master x row row_y orient} {
    global spare_access_clearance
    set name [$master getName]
    if {![info exists ::spare_pin_cache($name)]} {
        set ::spare_pin_cache($name) [spare_pin_spans $master]
    }
    set height [$master getHeight]
    set margin [spare_dbu $spare_access_clearance]
    set shapes {}
    if {[dict exists $::spare_access_spans $row]} {
        set low [expr {$x - $margin}]
        set high [expr {$x + [$master getWidth] + $margin}]
        foreach span [dict get $::spare_access_spans $row] {
            lassign $span x0 x1
            if {$x1 + $margin > $low && $x0 - $margin < $high} {
                lappend shapes $span
            }
        }
    }
    foreach pin $::spare_pin_cache($name) {
        set reachable 0
        foreach span $pin {
            lassign $span px0 px1 py0 py1
            if {$orient eq "MX"} {
                lassign [list [expr {$height - $py1}] [expr {$height - $py0}]] py0 py1
            }
            set y0 [expr {$row_y + $py0}]
            set y1 [expr {$row_y + $py1}]
            set blocked {}
            foreach shape $shapes {
                lassign $shape x0 x1 sy0 sy1
                if {$sy1 + $margin > $y0 && $sy0 - $margin < $y1} {
                    lappend blocked [list [expr {$x0 - $margin}] [expr {$x1 + $margin}]]
                }
            }
            set point [expr {$x + $px0}]
            foreach cover [lsort -integer -index 0 $blocked] {
                lassign $cover b0 b1
                if {$b0 <= $point && $b1 >= $point} {
                    set point [expr {$b1 + 1}]
                }
            }
            if {$point <= $x + $px1} {
                set reachable 1
                break
            }
        }
        if {!$reachable} {
            return 0
        }
    }
    return 1
}

# Nearest place to {x y} in DBU for a new instance, within the search rows and distance, where
# it meets no cell, keep-out or Metal1 wire, and none of its supply stubs meets one across a rail
proc spare_place {inst x y} {
    global spare_search_rows spare_search_um
    set place {}
    foreach {widen stubs} {1 1 2 1 1 0 2 0 4 1 4 0} {
        set place [spare_nearest_place $inst $x $y [expr {$widen * $spare_search_rows}] \
            [expr {$widen * $spare_search_um}] $stubs]
        if {$place ne {}} break
    }
    if {$place eq {}} {
        error "no place for [$inst getName] within [expr {4 * $spare_search_rows}] rows and [expr {4 * $spare_search_um}] um"
    }
    lassign $place new_x new_y orient
    set distance [expr {(abs($new_x + [[$inst getMaster] getWidth] / 2 - $x) + abs($new_y - $y)) \
        / double([[ord::get_db_block] getDefUnits])}]
    if {!$stubs} {
        puts [format "%s placed %.1f um from its cluster's centre, its supply stubs meeting a stub across a rail" \
            [$inst getName] $distance]
        lappend ::spares_on_stubs [$inst getName]
    } elseif {$widen > 1} {
        puts [format "%s placed %.1f um from its cluster's centre" [$inst getName] $distance]
    }
    $inst setOrient $orient
    $inst setLocation $new_x $new_y
    $inst setPlacementStatus PLACED
    add_rail_stubs $inst
}

proc spare_nearest_place {inst x y spare_search_rows spare_search_um stubs} {
    set block [ord::get_db_block]
    set site $::rail_stub_site
    set box [$inst getBBox]
    set width [$box dx]
    set height [$box dy]
    set first_row_y $::spare_row_origin
    set centre_row [expr {int(floor(double($y - $first_row_y - $height / 2) / $height + 0.5))}]
    set reach [spare_dbu $spare_search_um]
    set best {}
    set best_cost -1
    for {set step 0} {$step <= 2 * $spare_search_rows} {incr step} {
        set row [expr {$centre_row + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
        set row_y [expr {$first_row_y + $row * $height}]
        set row_cost [expr {abs($row_y + $height / 2 - $y)}]
        if {$best_cost >= 0 && $row_cost >= $best_cost} continue
        if {![dict exists $::rail_stub_row_boxes $row_y]} continue
        set taken [rail_stub_taken $inst $x $row_y $spare_search_um]
        if {[dict exists $::spare_wire_spans $row]} {
            foreach span [dict get $::spare_wire_spans $row] {
                lassign $span x0 x1
                if {$x1 > $x - $reach - $width && $x0 < $x + $reach + $width} {
                    lappend taken $span
                }
            }
        }
        set start [expr {(($x - $width / 2) / $site) * $site}]
        set steps [expr {$reach / $site}]
        for {set offset 0} {$offset <= $steps} {incr offset} {
            set cost [expr {$row_cost + max(0, $offset * $site - $site)}]
            if {$best_cost >= 0 && $cost >= $best_cost} break
            set found 0
            foreach candidate [lsort -unique -integer [list [expr {$start - $offset * $site}] [expr {$start + $offset * $site}]]] {
                if {[spare_avoided $inst $candidate $row_y]} continue
                set orient [rail_stub_fits $inst $candidate $row_y $taken]
                if {$orient eq "" || ($stubs && [rail_stubs_meet $inst [list $candidate $row_y $orient]])
                    || ![spare_pins_reachable [$inst getMaster] $candidate $row $row_y $orient]} continue
                set cost [expr {$row_cost + abs($candidate + $width / 2 - $x)}]
                if {$best_cost < 0 || $cost < $best_cost} {
                    set best [list $candidate $row_y $orient]
                    set best_cost $cost
                }
                set found 1
            }
            if {$found} break
        }
    }
    return $best
}

# Signal and clock inputs of a spare
proc spare_input {mterm} {
    expr {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"}
}

# Places where a spare's pins had no access point in an earlier try, from lines "name x y" in DBU
proc read_spare_avoid {file} {
    set ::spare_avoid [dict create]
    if {$file eq ""} return
    set source [open $file]
    while {[gets $source line] >= 0} {
        lassign $line name x y
        dict lappend ::spare_avoid $name [list $x $y]
    }
    close $source
    puts "places to avoid: [dict size $::spare_avoid] cells"
}

proc spare_avoided {inst x y} {
    set name [$inst getName]
    if {![dict exists $::spare_avoid $name]} {
        return 0
    }
    set width [[$inst getMaster] getWidth]
    foreach place [dict get $::spare_avoid $name] {
        lassign $place avoid_x avoid_y
        if {$avoid_y == $y && abs($avoid_x - $x) < $width} {
            return 1
        }
    }
    return 0
}

proc spare_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[spare_input [$iterm getMTerm]]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc spare_wider {a b} {
    set difference [expr {[[lindex $b 2] getWidth] - [[lindex $a 2] getWidth]}]
    if {$difference != 0} {
        return $difference
    }
    return [string compare "[lindex $a 0] [lindex $a 1]" "[lindex $b 0] [lindex $b 1]"]
}

# Clusters from a file of lines "cluster x_um y_um ...". In each, the spares are placed in turn
# nearest the centre, then a tie beside each group of up to eight of their inputs within its reach.
proc place_spare_clusters {file trunk_nets {avoid ""}} {
    global spare_mix spare_tie spare_tie_loads spare_tie_reach_um
    set block [ord::get_db_block]
    set db [ord::get_db]
    index_rail_places
    index_spare_keep_outs $trunk_nets
    read_spare_avoid $avoid

    set cells {}
    set inputs 0
    foreach {kind master count} $spare_mix {
        set mmaster [$db findMaster $master]
        if {$mmaster eq "NULL"} {
            error "no cell $master"
        }
        for {set i 0} {$i < $count} {incr i} {
            lappend cells [list $kind $i $mmaster]
        }
        set pins 0
        foreach mterm [$mmaster getMTerms] {
            incr pins [spare_input $mterm]
        }
        incr inputs [expr {$count * $pins}]
    }
    set tie_master [$db findMaster $spare_tie]

    # The widest cells come first, since gaps that take a flip-flop are scarce in dense logic
    set cells [lsort -command spare_wider $cells]

    set ::spares_on_stubs {}
    set source [open $file]
    set placed 0
    while {[gets $source line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lassign $line cluster x_um y_um
        set x [spare_dbu $x_um]
        set y [spare_dbu $y_um]
        set pins {}
        foreach cell $cells {
            lassign $cell kind i master
            set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$i]
            spare_place $inst $x $y
            set box [$inst getBBox]
            foreach iterm [spare_inputs $inst] {
                lappend pins [list $iterm [$box xCenter] [$box yCenter]]
            }
            incr placed
        }

        # Ties by groups of nearby inputs, starting from the input farthest from the rest, so that a
        # flip-flop that found room only far from the centre gets a tie of its own beside it
        for {set tie 0} {[llength $pins] > 0} {incr tie} {
            set mean_x 0.0
            set mean_y 0.0
            foreach pin $pins {
                set mean_x [expr {$mean_x + [lindex $pin 1]}]
                set mean_y [expr {$mean_y + [lindex $pin 2]}]
            }
            set mean_x [expr {$mean_x / [llength $pins]}]
            set mean_y [expr {$mean_y / [llength $pins]}]
            set far [lindex [lsort -real -decreasing -index 3 [lmap pin $pins {
                list {*}$pin [expr {abs([lindex $pin 1] - $mean_x) + abs([lindex $pin 2] - $mean_y)}]}]] 0]
            set ranked [lsort -real -index 3 [lmap pin $pins {
                list {*}$pin [expr {abs([lindex $pin 1] - [lindex $far 1]) + abs([lindex $pin 2] - [lindex $far 2])}]}]]
            set reach [spare_dbu $spare_tie_reach_um]
            set group {}
            set rest {}
            foreach pin $ranked {
                if {[llength $group] < $spare_tie_loads && [lindex $pin 3] <= $reach} {
                    lappend group $pin
                } else {
                    lappend rest [lrange $pin 0 2]
                }
            }
            set pins $rest

            set group_x 0
            set group_y 0
            foreach pin $group {
                incr group_x [lindex $pin 1]
                incr group_y [lindex $pin 2]
            }
            set inst [odb::dbInst_create $block $tie_master spare_${cluster}_tie_$tie]
            spare_place $inst [expr {$group_x / [llength $group]}] [expr {$group_y / [llength $group]}]
            set net [odb::dbNet_create $block spare_${cluster}_low_$tie]
            $net setSigType SIGNAL
            [$inst findITerm L_LO] connect $net
            foreach pin $group {
                [lindex $pin 0] connect $net
            }
            incr placed
        }
    }
    close $source
    puts "spare clusters placed: $placed cells, [expr {($inputs + $spare_tie_loads - 1) / $spare_tie_loads}] ties a cluster for $inputs inputs"
    puts "spare cells whose supply stubs meet a stub across a rail: [llength $::spares_on_stubs] $::spares_on_stubs"
}

# Every spare and tie cell on both supplies, as the DEF's supply nets connect them when read
proc check_spare_supplies {} {
    set unconnected 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        incr cells
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
                incr unconnected
            }
        }
    }
    if {$cells == 0 || $unconnected > 0} {
        error "$cells spare and tie cells, $unconnected supply pins unconnected"
    }
    puts "spare and tie cells: $cells, every supply pin connected"
}
