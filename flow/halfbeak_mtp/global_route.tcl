# halfbeak_mtp antenna diodes at the sector pins, global route, timing and antenna repair

set ::timing_corners {slow fast}
set ::scan_enable_free 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_top_stage 4_1_cts

set block [ord::get_db_block]

# Diodes at the sector pins
# The top's wires to a sector input end on gates that the top cannot see, and a sector output
# drives gates of the top over wires that only the sector's metal joins to a driver. Each sector
# input gets a diode in the spine beside its pin, and each top gate that a sector drives gets one
# beside it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [$diode_master getHeight]
set diodes 0
proc place_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master "sector_diode_[incr diodes]"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}
foreach sector [$block getInsts] {
    if {[[$sector getMaster] getName] ne "mtp_sector"} continue
    set sector_box [$sector getBBox]
    set middle_y [expr {([$sector_box yMin] + [$sector_box yMax]) / 2}]
    foreach iterm [$sector getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            set pin [$iterm getBBox]
            if {[$pin yMin] > $middle_y} {
                set y [expr {[$sector_box yMax] + $row_height}]
            } else {
                set y [expr {[$sector_box yMin] - 2 * $row_height}]
            }
            place_diode $net [$pin xMin] $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load getInst] eq $sector || ![$load isInputSignal]} continue
                place_diode $net {*}[[$load getInst] getLocation]
            }
        }
    }
}
puts "sector diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# TopMetal2 beside the wide supply lines
# The kit's rule TM2.bR keeps TopMetal2 5 um from any line wider than 2.5 um where the two run side by
# side for more than 50 um, and the technology LEF gives the router only the 2 um minimum spacing, so
# the first full layout had 27 signal wires 2 to 4 um from a strap or ring rail. An obstruction 3 um
# beyond each wide TopMetal2 supply shape, plus the router's 2 um spacing to it, keeps every signal
# wire 5 um away. A 15 um gap between two straps keeps one track wherever a track lies 6 um or more
# from both; the 10 um gap between the two rails of a ring side keeps none. Each obstruction is a
# strip 2 to 3 um off its line, so that it keeps the router's 2 um spacing to the supply wire itself,
# and no wire fits between the two.
set dbu [$block getDbUnitsPerMicron]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set wide [expr {round(2.5 * $dbu)}]
set reach [expr {round(3.0 * $dbu)}]
set off [expr {round(2.0 * $dbu)}]
set tm2_blocked 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
            if {min([$wire getDX], [$wire getDY]) <= $wide} continue
            set x0 [$wire xMin]; set y0 [$wire yMin]; set x1 [$wire xMax]; set y1 [$wire yMax]
            if {[$wire getDX] >= [$wire getDY]} {
                set sides [list [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y0 - $off}]] \
                               [list [expr {$x0 - $reach}] [expr {$y1 + $off}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]]
            } else {
                set sides [list [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x0 - $off}] [expr {$y1 + $reach}]] \
                               [list [expr {$x1 + $off}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]]
            }
            foreach side $sides {
                odb::dbObstruction_create $block $tm2 {*}$side
                incr tm2_blocked
            }
        }
    }
}
puts "TopMetal2 obstructions beside wide supply lines: $tm2_blocked"

# Global route
# The spine's cells stand far apart beside the sectors', so Metal2 and Metal3 keep less in hand for
# pin access than in a sector. The sector values (0.65 and 0.5) left a third more overflow. The
# last overflow lay in the corridors beside the keep-out, which hold no cells, on Metal3 and Metal5,
# so these two keep the least. The route is saved even with overflow, so that it can be judged, and
# the filler step refuses it.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
# The router writes its congestion report only where congestion is left, so a report of an
# earlier run is removed first, and the filler step finds none when there is no overflow.
set congestion [stage_path 5_1_grt congestion.rpt]
file delete -force $congestion
global_route -congestion_report_file $congestion -allow_congestion -congestion_iterations 100 -verbose

# Timing and antennas on the routes
repair_on_routes
if {![file exists $congestion]} {
    set file [open $congestion w]
    puts $file "no congestion report from the router, which writes one only where overflow is left"
    close $file
}
