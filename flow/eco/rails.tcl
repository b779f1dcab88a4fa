# Supply stubs of ECO cells across a rail.
#
# A cell's supply pin is its rail and one or more stubs that run from the rail into the cell. Where
# a stub of a cell above a rail and a stub of a cell below it overlap or touch in x, sign-off's
# static drop solver joins the rail across that place only through the two stubs' corner nodes,
# which gives a fraction of a micron of rail some ten ohms and sends the whole rail current through
# the 0.26 um stubs. The metal is one continuous rail; the solver's figure is not. On the top of
# release 1.1, one sg13g2_buf_2 that the ECO put at such a place on the west end of a rail raised
# the worst static drop from 0.787% to 0.836% (moving it one site gave 0.787%), and 1,174 of the
# 2,858 cells that the ECO placed had such a place.
#
# After each legalization, a cell that the ECO added, resized or moved and that has such a place is
# moved to the nearest free place, in its row or up to three rows above or below and within the
# search distance along the row, where none of its stubs meets a stub across either rail. A cell
# with no such place stays where it is. Release 1.0's own cells have such places too, and where one
# carries much of a rail's current it set the top's EM figure: the supply rail round moves a cell
# clear at those (separate_hot_crossings), ranked on a solution of the grid.

# Search distance along the row in um on each side of a cell, and rows to look in above and below:
# for cells that the ECO places, and for cells at a crossing that carries much current, for which
# the nearest rows often have no room
set ::rail_stub_search_um 30.0
set ::rail_stub_search_rows 3
set ::rail_crossing_search_um 80.0
set ::rail_crossing_search_rows 10

# Supply stubs of an instance, as {rail_y side x0 x1} in DBU: side "up" for a stub that runs up from
# the rail at the instance's bottom edge, "dn" for one that runs down from its top edge
proc supply_stubs {inst {place {}}} {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {$place eq {}} {
        set place [list [$box xMin] [$box yMin] [$inst getOrient]]
    }
    lassign $place x y orient
    set width [$master getWidth]
    set height [$master getHeight]
    set reach [expr {$height / 8}]
    set stubs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape isVia]} continue
                set x0 [$shape xMin]
                set x1 [$shape xMax]
                set y0 [$shape yMin]
                set y1 [$shape yMax]
                if {$x1 - $x0 >= $width} continue
                if {$orient in {MX R180}} {
                    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                }
                if {$orient in {MY R180}} {
                    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                }
                if {$y0 <= $reach && $y1 > $reach} {
                    lappend stubs [list $y up [expr {$x + $x0}] [expr {$x + $x1}]]
                } elseif {$y1 >= $height - $reach && $y0 < $height - $reach} {
                    lappend stubs [list [expr {$y + $height}] dn [expr {$x + $x0}] [expr {$x + $x1}]]
                }
            }
        }
    }
    return $stubs
}

proc rail_stub_cell {inst} {
    set master [$inst getMaster]
    expr {[string match CORE* [$master getType]] && [$inst getPlacementStatus] ne "NONE"
          && ![string match sg13g2_fill* [$master getName]]}
}

# Stubs of every placed standard cell, by rail, side and 10 um of x; cells by row
set ::rail_stub_bucket 10000

proc rail_stub_keys {y side x0 x1} {
    set keys {}
    for {set bucket [expr {$x0 / $::rail_stub_bucket}]} {$bucket <= $x1 / $::rail_stub_bucket} {incr bucket} {
        lappend keys "$y,$side,$bucket"
    }
    return $keys
}

proc index_rail_stubs {} {
    set ::rail_stub_index [dict create]
    set ::rail_stub_rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![rail_stub_cell $inst]} continue
        add_rail_stubs $inst
    }
}

proc add_rail_stubs {inst} {
    set name [$inst getName]
    foreach stub [supply_stubs $inst] {
        lassign $stub y side x0 x1
        foreach key [rail_stub_keys $y $side $x0 $x1] {
            dict lappend ::rail_stub_index $key [list $x0 $x1 $name]
        }
    }
    set box [$inst getBBox]
    dict set ::rail_stub_rows [$box yMin] $name [list [$box xMin] [$box xMax]]
}

proc drop_rail_stubs {inst} {
    set name [$inst getName]
    foreach stub [supply_stubs $inst] {
        lassign $stub y side x0 x1
        foreach key [rail_stub_keys $y $side $x0 $x1] {
            dict set ::rail_stub_index $key [lsearch -all -inline -not -index 2 [dict get $::rail_stub_index $key] $name]
        }
    }
    dict unset ::rail_stub_rows [[$inst getBBox] yMin] $name
}

# Whether any stub of an instance, at a place {x y orientation}, meets a stub across its rails
proc rail_stubs_meet {inst place} {
    foreach stub [supply_stubs $inst $place] {
        lassign $stub y side x0 x1
        foreach key [rail_stub_keys $y [expr {$side eq "up" ? "dn" : "up"}] $x0 $x1] {
            if {![dict exists $::rail_stub_index $key]} continue
            foreach other [dict get $::rail_stub_index $key] {
                lassign $other ox0 ox1
                if {$ox0 <= $x1 && $ox1 >= $x0} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Spans where an instance may not stand within search_um of x in the row at y0: other cells,
# placement blockages and blocks
proc rail_stub_taken {inst x y0 search_um} {
    set box [$inst getBBox]
    set y1 [expr {$y0 + [$box dy]}]
    set reach [expr {round($search_um * [[ord::get_db_block] getDefUnits]) + [$box dx]}]
    set lo [expr {$x - $reach}]
    set hi [expr {$x + $reach}]
    set taken {}
    foreach keep $::rail_stub_keep_out {
        lassign $keep kx0 ky0 kx1 ky1
        if {$kx0 < $hi && $kx1 > $lo && $y0 < $ky1 && $y1 > $ky0} {
            lappend taken [list $kx0 $kx1]
        }
    }
    if {![dict exists $::rail_stub_rows $y0]} { return $taken }
    dict for {name span} [dict get $::rail_stub_rows $y0] {
        lassign $span ox0 ox1
        if {$ox0 < $hi && $ox1 > $lo} {
            lappend taken $span
        }
    }
    return $taken
}

# The orientation of the row at y0 that holds an instance at x, or "" where it does not fit in a row
# or meets a taken span
proc rail_stub_fits {inst x y0 taken} {
    set box [$inst getBBox]
    set x1 [expr {$x + [$box dx]}]
    set inside ""
    if {![dict exists $::rail_stub_row_boxes $y0]} {
        return ""
    }
    foreach row [dict get $::rail_stub_row_boxes $y0] {
        lassign $row rx0 rx1 orient
        if {$x >= $rx0 && $x1 <= $rx1} {
            set inside $orient
            break
        }
    }
    if {$inside eq ""} {
        return ""
    }
    foreach span $taken {
        lassign $span ox0 ox1
        if {$x < $ox1 && $x1 > $ox0} {
            return ""
        }
    }
    return $inside
}

# Rows, keep-outs and stubs of the layout as it stands, for the moves that follow
proc index_rail_places {} {
    set block [ord::get_db_block]
    set ::rail_stub_site [[[lindex [$block getRows] 0] getSite] getWidth]
    set ::rail_stub_row_boxes [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend ::rail_stub_row_boxes [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set ::rail_stub_keep_out {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend ::rail_stub_keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend ::rail_stub_keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    index_rail_stubs
}

# Moves an instance to the nearest free place, in its row or the search rows above or below and
# within the search distance along the row, where none of its stubs meets a stub across a rail.
# Returns whether it moved.
proc move_clear_of_stubs {inst {search_um ""} {search_rows ""}} {
    set block [ord::get_db_block]
    set site_width $::rail_stub_site
    if {$search_um eq ""} {
        set search_um $::rail_stub_search_um
        set search_rows $::rail_stub_search_rows
    }
    set row_steps [list 0]
    for {set row 1} {$row <= $search_rows} {incr row} {
        lappend row_steps -$row $row
    }
    set steps [expr {int($search_um * [$block getDefUnits] / $site_width)}]
    drop_rail_stubs $inst
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set found {}
    set best -1
    foreach dy $row_steps {
        set row_y [expr {$y + $dy * [$box dy]}]
        set taken [rail_stub_taken $inst $x $row_y $search_um]
        for {set step 0} {$step <= $steps} {incr step} {
            set cost [expr {$step * $site_width + abs($dy) * [$box dy]}]
            if {$best >= 0 && $cost >= $best} break
            foreach candidate [lsort -unique [list [expr {$x - $step * $site_width}] [expr {$x + $step * $site_width}]]] {
                if {$dy == 0 && $step == 0} continue
                set orient [rail_stub_fits $inst $candidate $row_y $taken]
                if {$orient ne "" && ![rail_stubs_meet $inst [list $candidate $row_y $orient]]} {
                    set found [list $candidate $row_y $orient]
                    set best $cost
                    break
                }
            }
        }
    }
    if {$found ne {}} {
        lassign $found new_x new_y orient
        $inst setOrient $orient
        $inst setLocation $new_x $new_y
    }
    add_rail_stubs $inst
    return [expr {$found ne {}}]
}

proc separate_rail_stubs {before} {
    set block [ord::get_db_block]
    index_rail_places
    set checked 0
    set met 0
    set moved 0
    foreach inst [$block getInsts] {
        if {![rail_stub_cell $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $before $name]
                && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        incr checked
        if {![rail_stubs_meet $inst {}]} continue
        incr met
        incr moved [move_clear_of_stubs $inst]
    }
    puts "rail stubs: $checked changed cells, $met met a stub across a rail, $moved moved, [expr {$met - $moved}] left"
    check_placement -verbose
}

# Places where sign-off's solver takes a rail's current through two stubs, from its wire currents
# (analyze_power_grid -em_outfile): Metal1 pieces that leave the rail's centre line, as
# {rail_y x current} in DBU and amperes, the largest current at each place
proc rail_crossing_currents {files} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set base [lindex [lsort -integer [dict keys $::rail_stub_row_boxes]] 0]
    set pitch [[[lindex [$block getRows] 0] getSite] getHeight]
    set places [dict create]
    foreach file $files {
        set handle [open $file]
        gets $handle header
        if {![string match "Node0 Layer,*Current" $header]} {
            error "$file: not a wire current file: $header"
        }
        while {[gets $handle line] >= 0} {
            lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
            if {$layer0 ne "Metal1" || $layer1 ne "Metal1" || abs($y1 - $y0) <= 0.2} continue
            set y [expr {($y0 + $y1) / 2.0 * $dbu}]
            set rail_y [expr {$base + round(($y - $base) / $pitch) * $pitch}]
            set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
            set key "$rail_y,[expr {$x / 500}]"
            if {![dict exists $places $key] || [lindex [dict get $places $key] 2] < $current} {
                dict set places $key [list $rail_y $x $current]
            }
        }
        close $handle
    }
    return [dict values $places]
}

# Cells whose stubs meet across the rail at rail_y within half a micron of x, narrowest first
proc cells_at_crossing {rail_y x} {
    set block [ord::get_db_block]
    set reach [expr {[$block getDefUnits] / 2}]
    set names {}
    foreach side {up dn} {
        foreach key [rail_stub_keys $rail_y $side [expr {$x - $reach}] [expr {$x + $reach}]] {
            if {![dict exists $::rail_stub_index $key]} continue
            foreach stub [dict get $::rail_stub_index $key] {
                lassign $stub x0 x1 name
                if {$x0 <= $x + $reach && $x1 >= $x - $reach} {
                    dict set names $name 1
                }
            }
        }
    }
    set cells [lmap name [dict keys $names] { $block findInst $name }]
    return [lsort -integer -index 1 [lmap inst $cells { list $inst [[$inst getMaster] getWidth] }]]
}

# At each crossing that carries at least a share of the largest crossing current, one of its cells
# moves clear of stubs across its rails, the narrowest that can; cells held by dont_touch, as the
# clock network is, stay
proc separate_hot_crossings {files share} {
    index_rail_places
    set crossings [rail_crossing_currents $files]
    if {[llength $crossings] == 0} {
        error "no rail crossing in $files"
    }
    set crossings [lsort -real -decreasing -index 2 $crossings]
    set largest [lindex $crossings 0 2]
    set hot 0
    set moved 0
    foreach crossing $crossings {
        lassign $crossing rail_y x current
        if {$current < $share * $largest} break
        incr hot
        foreach cell [cells_at_crossing $rail_y $x] {
            set inst [lindex $cell 0]
            if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"
                    || [$inst isDoNotTouch]} continue
            if {[move_clear_of_stubs $inst $::rail_crossing_search_um $::rail_crossing_search_rows]} {
                puts [format "crossing at (%.2f %.2f) with %.1f uA: %s moved" [expr {$x / 1000.0}] \
                    [expr {$rail_y / 1000.0}] [expr {$current * 1e6}] [$inst getName]]
                incr moved
                break
            }
        }
    }
    puts [format "rail crossings: %d, largest %.1f uA, %d at %.0f%% of it or more, %d separated" \
        [llength $crossings] [expr {$largest * 1e6}] $hot [expr {$share * 100}] $moved]
    check_placement -verbose
}
