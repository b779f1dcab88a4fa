# halfbeak_mtp power grid

source [file join [file dirname [info script]] setup.tcl]

load_top_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The sectors own TopMetal1 over their area, so the top carries current north
# to south only on TopMetal1 in the ring sides, the centre channel and the
# spine. TopMetal2 runs east to west over everything.
define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal2}

# ring: 90 um rails of TopMetal1 west and east, 30 um of TopMetal2 north and south
add_pdn_ring -grid top -layers {TopMetal2 TopMetal1} -widths {30.0 90.0} -spacings {10.0 10.0} \
    -core_offsets {10.0 10.0}

# spine rows
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# One pair of TopMetal1 straps fills the centre channel, and the spine straps
# repeat at a pitch that lands exactly on it. Straps that would cross a
# sector are cut by its obstruction. The offset counts to a strap's centre.
set sectors [lsort -dictionary [lmap inst [get_cells u_sector*] {get_full_name $inst}]]
set west_sector [$block findInst [lindex $sectors 0]]
set east_sector [$block findInst [lindex $sectors 1]]
set channel_west [expr {double([[$west_sector getBBox] xMax]) / $dbu}]
set channel_east [expr {double([[$east_sector getBBox] xMin]) / $dbu}]
set strap_width 14.0
set strap_gap 4.0
set pair_offset [expr {round((($channel_west + $channel_east) / 2 - $strap_width - $strap_gap / 2 - $core_x) * 100) / 100.0}]
set pairs_west [expr {round($pair_offset / 100.0)}]
set strap_pitch [expr {round($pair_offset / $pairs_west * 100) / 100.0}]
set strap_offset [expr {$pair_offset - ($pairs_west - 1) * $strap_pitch + $strap_width / 2}]
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -spacing $strap_gap -pitch $strap_pitch \
    -offset $strap_offset -starts_with POWER -extend_to_core_ring

# TopMetal2 straps keep 15 um apart, clear of the kit's 5 um rule for wide lines
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -spacing 15.0 -pitch 50.0 -offset 10.0 \
    -starts_with POWER -extend_to_core_ring

# Narrow via stacks from the rails leave Metal2 to Metal5 free for the
# signals that climb the centre channel.
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# sectors: their TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -name sectors -macro -cells mtp_sector -grid_over_boundary
add_pdn_connect -grid sectors -layers {TopMetal1 TopMetal2}

# The sectors' abstracts leave TopMetal1 open between their supply pins, so
# the top's TopMetal1 straps would run across them and short to those pins.
# An obstruction over each sector while the grid is built cuts them at its
# edges, and comes out again afterwards.
set sector_blocks {}
foreach sector $sectors {
    set box [[$block findInst $sector] getBBox]
    lappend sector_blocks [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach obstruction $sector_blocks {
    odb::dbObstruction_destroy $obstruction
}

# Supply taps: three on the north ring side and three on the south, each in
# line with the west ring side, the centre channel or the east ring side of
# its own rail.
set taps [open [stage_path supply_taps txt] w]
foreach net_name {VDD VSS} {
    set verticals {}
    set horizontals {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            if {$layer eq "TopMetal1" && [$wire getDY] > [$core dy]} {
                lappend verticals $box
            } elseif {$layer eq "TopMetal2" && [$wire getDX] > [$core dx] && ([$wire yMax] < [$core yMin] || [$wire yMin] > [$core yMax])} {
                lappend horizontals $box
            }
        }
    }
    set verticals [lsort -integer -index 0 $verticals]
    set channel_centre [expr {($channel_west + $channel_east) / 2 * $dbu}]
    set middle [lindex [lsort -real -index 0 [lmap column $verticals {
        list [expr {abs(([lindex $column 0] + [lindex $column 2]) / 2.0 - $channel_centre)}] $column
    }]] 0 1]
    foreach column [list [lindex $verticals 0] $middle [lindex $verticals end]] {
        set x [expr {([lindex $column 0] + [lindex $column 2]) / 2.0 / $dbu}]
        foreach row [lsort -integer -index 1 $horizontals] {
            set y [expr {([lindex $row 1] + [lindex $row 3]) / 2.0 / $dbu}]
            puts $taps [format "%s TopMetal2 %.2f %.2f" $net_name $x $y]
        }
    }
}
close $taps

# Slits in the TopMetal1 ring rails
# The kit wants TopMetal1 wider than 30 um slit (Slt.c.TM1, an extra rule), and each ring rail is
# 90 um. Between the rows of vias to TopMetal2, each rail is drawn as three lines of 28 um with slits
# of 3 um; the via rows keep the full width, so that every via stands on whole metal. The taps above
# were found on the whole rails.
set slit [expr {round(3.0 * $dbu)}]
set widest [expr {round(30.0 * $dbu)}]
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set slit_rails 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set rails {}
        set rows {}
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getBlockVia]
                if {$via eq "NULL"} {
                    set via [$wire getTechVia]
                }
                if {[[$via getBottomLayer] getName] eq "TopMetal1" || [[$via getTopLayer] getName] eq "TopMetal1"} {
                    lappend rows [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                }
            } elseif {[[$wire getTechLayer] getName] eq "TopMetal1" && [$wire getDX] > $widest && \
                      [$wire getDY] > [$wire getDX]} {
                lappend rails $wire
            }
        }
        foreach rail $rails {
            set x0 [$rail xMin]
            set x1 [$rail xMax]
            set y0 [$rail yMin]
            set y1 [$rail yMax]
            set type [$rail getWireShapeType]
            set bands {}
            foreach row [lsort -integer -index 1 $rows] {
                lassign $row u0 v0 u1 v1
                if {$u1 <= $x0 || $u0 >= $x1 || $v1 <= $y0 || $v0 >= $y1} continue
                set v0 [expr {max($v0, $y0)}]
                set v1 [expr {min($v1, $y1)}]
                if {[llength $bands] > 0 && $v0 <= [lindex $bands end 1]} {
                    lset bands end 1 [expr {max($v1, [lindex $bands end 1])}]
                } else {
                    lappend bands [list $v0 $v1]
                }
            }
            set count [expr {int(ceil(double($x1 - $x0 + $slit) / ($widest + $slit)))}]
            set width [expr {($x1 - $x0 - ($count - 1) * $slit) / $count}]
            odb::dbSBox_destroy $rail
            set y $y0
            foreach band [concat $bands [list [list $y1 $y1]]] {
                lassign $band low high
                if {$low > $y} {
                    for {set line 0} {$line < $count} {incr line} {
                        set left [expr {$x0 + $line * ($width + $slit)}]
                        set right [expr {$line == $count - 1 ? $x1 : $left + $width}]
                        odb::dbSBox_create $swire $tm1 $left $y $right $low $type
                    }
                }
                if {$high > $low} {
                    odb::dbSBox_create $swire $tm1 $x0 $low $x1 $high $type
                }
                set y [expr {max($y, $high)}]
            }
            incr slit_rails
        }
    }
}
puts "TopMetal1 ring rails with slits: $slit_rails"

save_stage 2_2_power_grid
