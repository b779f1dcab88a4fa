# Supply wires and vias against 60% of the technology LEF's DC current limits, at 1.25 times the
# sign-off current

source $::env(FLOW_LIB)/kit.tcl

set load_scale 1.25
set limit_share 0.6
set bucket_um 2.0

# Highest use allowed, in percent of the derated limit
set max_use $::env(EM_MAX_PCT)
if {![string is double -strict $max_use] || $max_use <= 0} {
    error "EM_MAX_PCT is not a positive number: '$max_use'"
}

# DC limits: mA per um of width on routing layers, mA per cut on cut layers
set limits {}
set layer ""
set lef [open $tech_lef]
foreach line [split [read $lef] "\n"] {
    set line [regsub {#.*} $line ""]
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set layer $name
    } elseif {[regexp {DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)} $line -> value]} {
        dict set limits $layer [expr {$value * $limit_share}]
    }
}
close $lef

set currents [lsort [glob -nocomplain {*}$::env(EM_CURRENTS)]]
if {[llength $currents] == 0} {
    error "no current file matches $::env(EM_CURRENTS)"
}

foreach file [concat $::env(EM_LEFS) [list $::env(EM_DEF)]] {
    if {![file readable $file]} {
        error "$file does not exist"
    }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach extra_lef $::env(EM_LEFS) {
    read_lef $extra_lef
}
read_def $::env(EM_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Every supply net with wires needs its own current file, or its grid would go unjudged
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] > 0
        && [lsearch -exact [lmap file $currents {file tail $file}] "[$net getName].current.csv"] < 0} {
        error "no current file for supply net [$net getName] among $::env(EM_CURRENTS)"
    }
}

# The cut layer between each pair of routing layers
set tech [ord::get_db_tech]
foreach cut [$tech getLayers] {
    if {[$cut getType] eq "CUT"} {
        set pair [lsort [list [[$cut getLowerLayer] getName] [[$cut getUpperLayer] getName]]]
        dict set cut_between $pair [$cut getName]
    }
}

proc buckets {low high} {
    global bucket_um
    set keys {}
    for {set key [expr {int(floor($low / $bucket_um))}]} {$key <= int(floor($high / $bucket_um))} {incr key} {
        lappend keys $key
    }
    return $keys
}

# Cut layer and cut count of a via in a supply wire
proc via_cuts {sbox} {
    set cut ""
    set cuts 0
    foreach box [$sbox getViaBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} {
            set cut [$layer getName]
            incr cuts
        }
    }
    return [list $cut $cuts]
}

proc add_wire {layer box} {
    global wires
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 >= $y1 - $y0} {
        foreach key [buckets $y0 $y1] {
            dict lappend wires "$layer,h,$key" [list {*}$box [expr {$y1 - $y0}]]
        }
    }
    if {$y1 - $y0 >= $x1 - $x0} {
        foreach key [buckets $x0 $x1] {
            dict lappend wires "$layer,v,$key" [list {*}$box [expr {$x1 - $x0}]]
        }
    }
}

proc microns {shape} {
    global dbu
    list [expr {[$shape xMin] / $dbu}] [expr {[$shape yMin] / $dbu}] [expr {[$shape xMax] / $dbu}] [expr {[$shape yMax] / $dbu}]
}

# Supply geometry in um: wires by layer along their short side, vias by cut layer
set wires {}
set vias {}
set via_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set box [microns $sbox]
            if {![$sbox isVia]} {
                add_wire [[$sbox getTechLayer] getName] $box
                continue
            }
            lassign [via_cuts $sbox] cut cuts
            lassign $box x0 y0 x1 y1
            foreach kx [buckets $x0 $x1] {
                foreach ky [buckets $y0 $y1] {
                    dict lappend vias "$cut,$kx,$ky" [list $via_count {*}$box $cuts]
                }
            }
            incr via_count
        }
    }
}

# Supply pins of macros, blocks and cells carry current too: the analysis joins each cell's own
# supply metal to the rail it sits on
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            foreach shape [$iterm getGeometries] {
                lassign $shape layer rect
                add_wire [$layer getName] [microns $rect]
            }
        }
    }
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 - 0.001 && $x <= $x1 + 0.001 && $y >= $y0 - 0.001 && $y <= $y1 + 0.001}
}

# Widest wire that holds the whole segment
proc wire_width {layer xa ya xb yb} {
    global wires bucket_um
    set width 0.0
    foreach {direction at} [list h $ya v $xa] {
        set key "$layer,$direction,[expr {int(floor($at / $bucket_um))}]"
        if {![dict exists $wires $key]} {
            continue
        }
        foreach wire [dict get $wires $key] {
            if {[inside $xa $ya $wire] && [inside $xb $yb $wire]} {
                set width [expr {max($width, [lindex $wire 4])}]
            }
        }
    }
    return $width
}

# Widest wire under one point
proc point_width {layer x y} {
    global wires bucket_um
    set width 0.0
    foreach {direction at} [list h $y v $x] {
        set key "$layer,$direction,[expr {int(floor($at / $bucket_um))}]"
        if {![dict exists $wires $key]} {
            continue
        }
        foreach wire [dict get $wires $key] {
            if {[inside $x $y $wire]} {
                set width [expr {max($width, [lindex $wire 4])}]
            }
        }
    }
    return $width
}

# A segment that bends inside a cell's supply pin runs between two of its shapes, so the
# narrower of the two carries it
proc segment_width {layer xa ya xb yb} {
    set width [wire_width $layer $xa $ya $xb $yb]
    if {$width > 0.0} {
        return $width
    }
    return [expr {min([point_width $layer $xa $ya], [point_width $layer $xb $yb])}]
}

proc via_at {cut x y} {
    global vias bucket_um
    set key "$cut,[expr {int(floor($x / $bucket_um))}],[expr {int(floor($y / $bucket_um))}]"
    if {[dict exists $vias $key]} {
        foreach via [dict get $vias $key] {
            if {[inside $x $y [lrange $via 1 4]]} {
                return $via
            }
        }
    }
    return ""
}

# Wire segments are judged one by one; every resistor of one via array adds to that array's current
set failures {}
set worst {}
set unmatched 0
set unmatched_amps 0.0
set via_amps {}
foreach file $currents {
    set csv [open $file]
    gets $csv
    set segments 0
    while {[gets $csv line] >= 0} {
        incr segments
        lassign [split $line ","] layer_a xa ya layer_b xb yb amps
        set milliamps [expr {abs($amps) * 1000.0 * $load_scale}]
        if {$layer_a eq $layer_b} {
            set width [segment_width $layer_a $xa $ya $xb $yb]
            if {$width == 0.0} {
                incr unmatched
                set unmatched_amps [expr {max($unmatched_amps, $milliamps)}]
                continue
            }
            set density [expr {$milliamps / $width}]
            set place [format "%s (%s %s)-(%s %s) width %.3f um" $layer_a $xa $ya $xb $yb $width]
            set layer $layer_a
        } else {
            set layer [dict get $cut_between [lsort [list $layer_a $layer_b]]]
            # The analysis puts a via's two nodes on the centre lines of the wires that it joins,
            # which can lie off the via, so the crossing of those lines is tried as well
            set via ""
            foreach {x y} [list $xa $ya $xb $yb $xb $ya $xa $yb] {
                set via [via_at $layer $x $y]
                if {$via ne ""} {
                    break
                }
            }
            if {$via eq ""} {
                incr unmatched
                set unmatched_amps [expr {max($unmatched_amps, $milliamps)}]
                continue
            }
            set id [lindex $via 0]
            if {![dict exists $via_amps $id]} {
                dict set via_amps $id 0.0
                dict set via_info $id [list $layer [lindex $via 5] "$layer at ($xa $ya), [lindex $via 5] cuts"]
            }
            dict set via_amps $id [expr {[dict get $via_amps $id] + $milliamps}]
            continue
        }
        if {![dict exists $worst $layer] || $density > [lindex [dict get $worst $layer] 0]} {
            dict set worst $layer [list $density $place]
        }
        set limit [dict get $limits $layer]
        if {100.0 * $density / $limit > $max_use} {
            lappend failures [format "%s: %.3f mA/um, %.0f%% of %.3f" $place $density [expr {100.0 * $density / $limit}] $limit]
        }
    }
    close $csv
    if {$segments == 0} {
        error "$file holds no current segment"
    }
}
dict for {via milliamps} $via_amps {
    lassign [dict get $via_info $via] layer cuts place
    set density [expr {$milliamps / $cuts}]
    if {![dict exists $worst $layer] || $density > [lindex [dict get $worst $layer] 0]} {
        dict set worst $layer [list $density $place]
    }
    set limit [dict get $limits $layer]
    if {100.0 * $density / $limit > $max_use} {
        lappend failures [format "%s: %.3f mA a cut, %.0f%% of %.3f" $place $density [expr {100.0 * $density / $limit}] $limit]
    }
}

# Report: worst use of each layer, then every failure
set report [open $::env(EM_REPORT) w]
puts $report "current files: [join $currents {, }]"
puts $report [format "%-10s %10s %10s %6s  %s" layer worst limit use place]
foreach layer [lsort [dict keys $worst]] {
    lassign [dict get $worst $layer] density place
    set limit [dict get $limits $layer]
    puts $report [format "%-10s %10.4f %10.4f %5.0f%%  %s" $layer $density $limit [expr {100 * $density / $limit}] $place]
}
puts $report [format "use allowed: %g%% of the derated limit" $max_use]
puts $report "segments not found on the supply wires: $unmatched (largest [format %.4f $unmatched_amps] mA)"
foreach failure $failures {
    puts $report "OVER $failure"
}
close $report

if {[llength $failures] > 0} {
    error "[llength $failures] supply wires or vias over [format %g $max_use]% of the derated EM limit, see $::env(EM_REPORT)"
}
if {$unmatched > 0} {
    error "$unmatched current segments lie on no supply wire of $::env(EM_DEF)"
}
