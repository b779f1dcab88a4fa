# Slew at every pin of a level's clock network against the constraints' clock-path limit, one corner
# and mode a session

source $::env(FLOW_LIB)/kit.tcl
set_thread_count $::env(THREADS)
set level $::env(CLOCK_SLEW_LEVEL)
set corner $::env(CLOCK_SLEW_CORNER)
set mode $::env(CLOCK_SLEW_MODE)
set report $::env(CLOCK_SLEW_REPORT)

# Constraint files of the mode, read in order
set constraints $::env(CLOCK_SLEW_SDC)
if {[llength $constraints] == 0} {
    error "no constraint file given for $level, mode $mode"
}
foreach sdc $constraints {
    if {![file readable $sdc]} {
        error "constraint file $sdc of $level, mode $mode does not exist"
    }
}

# Liberty of the corner, with the timing views of any hardened block
if {![dict exists $corner_libs $corner]} {
    error "unknown corner $corner, not one of [dict keys $corner_libs]"
}
foreach lib [concat [dict get $corner_libs $corner] $::env(CLOCK_SLEW_LIBS)] {
    if {![file readable $lib]} {
        error "Liberty file $lib does not exist"
    }
    read_liberty $lib
}

read_verilog $::env(CLOCK_SLEW_NETLIST)
link_design $level

# The netlist is routed, so its clocks are propagated
set clock_tree_built 1
foreach sdc $constraints {
    read_sdc $sdc
}
set clocks [lmap clock [all_clocks] { if {[$clock is_virtual]} continue; set clock }]
if {[llength $clocks] == 0} {
    error "no clock defined in [join $constraints {, }]"
}
set_propagated_clock $clocks

read_spef $::env(CLOCK_SLEW_SPEF)

# Drivers without parasitics, none of which may drive the clock network
set annotation_file $report.annotation
report_parasitic_annotation -report_unannotated > $annotation_file
set annotation [open $annotation_file]
set annotation_lines [split [read $annotation] "\n"]
close $annotation
if {[lsearch -regexp $annotation_lines {^Found }] < 0} {
    error "no parasitic annotation summary in $annotation_file"
}
set unannotated {}
foreach line [lsearch -all -inline -not -regexp $annotation_lines {^Found |^\s*$}] {
    dict set unannotated [string trim $line] 1
}

# Clock-path limits as the timer holds them, read back from the constraints it writes
set held_sdc $report.sdc
write_sdc -no_timestamp -digits 4 $held_sdc
set sdc_file [open $held_sdc]
set limits {}
foreach line [split [read $sdc_file] "\n"] {
    if {[regexp {^set_max_transition\s.*-clock_path\s+([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} \
            $line -> value names]} {
        foreach name $names {
            if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
                dict set limits $name $value
            }
        }
    }
}
close $sdc_file
foreach clock $clocks {
    if {![dict exists $limits [get_name $clock]]} {
        error "clock [get_name $clock] has no clock-path slew limit in [join $constraints {, }] at corner $corner"
    }
}

# Clock network pins: ports, tree cells, gates, muxes, and register and macro clock pins
set pins [lmap port [get_ports *] { sta::get_port_pin_error port $port }]
set pins [lsearch -all -inline -not -exact [concat $pins [get_pins -hierarchical *]] NULL]
set checked 0
set over {}
set worst {}
set worst_margin 1e9
set kinds {}
set bare {}
foreach pin $pins {
    if {![sta::is_clock $pin]} {
        continue
    }
    set pin_clocks [get_property $pin clocks]
    if {[llength $pin_clocks] == 0} {
        error "[get_full_name $pin] lies on the clock network but carries no clock"
    }
    set limit [tcl::mathfunc::min {*}[lmap clock $pin_clocks { dict get $limits [get_name $clock] }]]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        error "no slew at [get_full_name $pin]: $slew"
    }

    if {[$pin is_top_level_port]} {
        set cell port
        set kind ports
    } else {
        set instance [get_cells -of_objects $pin]
        set cell [get_property $instance ref_name]
        if {[get_property $pin direction] eq "output"} {
            set kind "cell outputs"
        } elseif {[get_property $instance is_macro] || [get_property $instance is_memory]} {
            set kind "macro and block clock pins"
        } elseif {[get_property $instance is_clock_gate]} {
            set kind "clock gate inputs"
        } elseif {[get_property $instance is_sequential]} {
            set kind "register clock pins"
        } elseif {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
            set kind "buffer and inverter inputs"
        } else {
            set kind "other cell inputs"
        }
    }
    dict incr kinds $kind
    incr checked
    if {[dict exists $unannotated [get_full_name $pin]]} {
        lappend bare [get_full_name $pin]
    }

    set line [format "%-8.4f %-8.4f %-18s %s" $slew $limit $cell [get_full_name $pin]]
    if {$slew > $limit} {
        lappend over $line
    }
    if {$limit - $slew < $worst_margin} {
        set worst_margin [expr {$limit - $slew}]
        set worst $line
    }
}

set out [open $report w]
puts $out "$level, mode $mode, corner $corner"
puts $out "netlist $::env(CLOCK_SLEW_NETLIST)"
puts $out "parasitics $::env(CLOCK_SLEW_SPEF)"
puts $out "constraints [join $constraints {, }]"
dict for {name value} $limits {
    puts $out "clock-path limit of $name: $value ns"
}
puts $out "clock network pins checked: $checked"
dict for {kind count} $kinds {
    puts $out "  $kind: $count"
}
puts $out "clock network drivers without parasitics: [llength $bare]"
puts $out "pins over the limit: [llength $over]"
puts $out "worst (slew ns, limit ns, cell, pin): $worst"
foreach line $over {
    puts $out "OVER $line"
}
close $out

if {$checked == 0} {
    error "no clock network pins found in $level"
}
if {[llength $bare] > 0} {
    error "[llength $bare] clock network drivers without parasitics from $::env(CLOCK_SLEW_SPEF), such as\
        [lindex $bare 0]"
}
if {[llength $over] > 0} {
    error "$level, mode $mode, corner $corner: [llength $over] clock network pins over the limit, see $report"
}
