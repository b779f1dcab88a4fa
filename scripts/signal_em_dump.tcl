# Routed geometry, pins, clocks and driver transitions of every signal and clock net of a level

source $::env(FLOW_LIB)/kit.tcl
set_thread_count $::env(THREADS)

set level $::env(SIGNAL_EM_LEVEL)
set database $::env(SIGNAL_EM_DB)
set constraints $::env(SIGNAL_EM_SDC)
set parasitics $::env(SIGNAL_EM_SPEF)
set block_libs $::env(SIGNAL_EM_LIBS)
foreach file [concat [list $database $parasitics] $constraints $block_libs] {
    if {![file readable $file]} {
        error "$file does not exist"
    }
}
if {[llength $constraints] == 0} {
    error "no constraint file given for $level"
}

# Fast corner, where the supply is highest and the edges are sharpest
foreach lib [concat [dict get $corner_libs fast] $block_libs] {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    error "$database holds [$block getName], not $level"
}
foreach sdc $constraints {
    read_sdc $sdc
}
set_propagated_clock [lmap clock [all_clocks] { if {[$clock is_virtual]} continue; set clock }]
read_spef $parasitics

proc timing_pin {name} {
    if {[catch {sta::get_pin_error pin $name} pin]} {
        set pin [sta::get_pin_error pin [string map {[ \\[ ] \\]} $name]]
    }
    return $pin
}

# Clock period and worst transition at a driver, or - where the timer has none
proc driver_timing {pin} {
    set period -
    if {[sta::is_clock $pin]} {
        set periods [lmap clock [get_property $pin clocks] { get_property $clock period }]
        if {[llength $periods] > 0} {
            set period [tcl::mathfunc::min {*}$periods]
        }
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0} {
        set slew -
    }
    return [list $period $slew]
}

proc box_line {layer box} {
    format "%s %d %d %d %d" [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Cut layer, cut count and the two metal layers of a via
proc via_line {via} {
    set cut ""
    set cuts 0
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            set cut [$layer getName]
            incr cuts
        }
    }
    if {$cuts == 0} {
        error "via [$via getName] has no cut"
    }
    return [list $cut $cuts [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set out [open $::env(SIGNAL_EM_DUMP) w]
puts $out "level $level"
puts $out "database $database"
puts $out "dbu [$block getDefUnits]"
puts $out "tech_lef $tech_lef"
puts $out "parasitics $parasitics"
foreach lib [concat {*}[dict values $corner_libs]] {
    puts $out "liberty $lib"
}

set decoder [odb::dbWireDecoder]
set counts [dict create nets 0 clock_nets 0 wires 0 vias 0 patches 0 unrouted 0]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins {}
    set timing {- -}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set direction [$iterm getIoType]
        set role [dict get {OUTPUT O INPUT I INOUT B} $direction]
        if {$role eq "O"} {
            set timing [driver_timing [timing_pin $name]]
        }
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            lappend pins "pin $role $name [$inst getName].[[$iterm getMTerm] getName] [[$inst getMaster] getName] [box_line $layer $box]"
        }
        if {[llength [$iterm getGeometries]] == 0} {
            lappend pins "pin $role $name [$inst getName].[[$iterm getMTerm] getName] [[$inst getMaster] getName] -"
        }
    }
    foreach bterm [$net getBTerms] {
        set role [dict get {INPUT O OUTPUT I INOUT B} [$bterm getIoType]]
        if {$role eq "O"} {
            set timing [driver_timing [sta::get_port_pin_error port [get_ports [$bterm getName]]]]
        }
        # Load outside the level, from the constraints
        set port [get_ports [$bterm getName]]
        lappend pins [format "load %s %.6g" [$bterm getName] \
            [expr {1e12 * ([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max])}]]
        set shapes 0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins "pin $role [$bterm getName] [$bterm getName] PORT [box_line [$box getTechLayer] $box]"
                incr shapes
            }
        }
        if {$shapes == 0} {
            lappend pins "pin $role [$bterm getName] [$bterm getName] PORT -"
        }
    }
    lassign $timing period slew
    set kind [expr {$period eq "-" ? "signal" : "clock"}]
    puts $out "net [$net getName] $kind $period $slew"
    puts $out [join $pins "\n"]
    dict incr counts nets
    if {$kind eq "clock"} {
        dict incr counts clock_nets
    }

    # Wire paths: each point after the first closes a segment on the path's layer, and a via moves
    # the path to its other layer, at the width of the path's rule on that layer
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        dict incr counts unrouted
        puts $out "end"
        continue
    }
    $decoder begin $wire
    set layer ""
    set rule ""
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch -- $op \
            0 - 2 - 3 {
                set layer [$decoder getLayer]
                set rule ""
                set last ""
            } \
            1 {
                set layer [$decoder getLayer]
                set rule ""
                set last [$decoder getPoint]
            } \
            11 {
                set rule [[$decoder getRule] getNonDefaultRule]
            } \
            4 - 5 {
                set point [$decoder getPoint]
                if {$last ne "" && $point ne $last} {
                    set width [$layer getWidth]
                    set rule_name -
                    if {$rule ne ""} {
                        set layer_rule [$rule getLayerRule $layer]
                        if {$layer_rule ne "NULL" && $layer_rule ne ""} {
                            set width [$layer_rule getWidth]
                            set rule_name [$rule getName]
                        }
                    }
                    puts $out "wire [$layer getName] $width $last $point $rule_name"
                    dict incr counts wires
                }
                set last $point
            } \
            6 - 7 {
                set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                if {$last eq ""} {
                    error "net [$net getName]: via [$via getName] with no point before it"
                }
                puts $out "via [via_line $via] $last"
                dict incr counts vias
                set layer [$decoder getLayer]
            } \
            8 {
                dict incr counts patches
            } \
            9 - 10 {
            } \
            default {
                error "net [$net getName]: wire operation $op is not read"
            }
    }
    puts $out "end"
}
puts $out "done [dict get $counts nets]"
close $out
puts "signal EM dump of $level: [join [lmap {key value} $counts {list $key $value}] {, }]"
