# Timing of the sector or the flat top with separate late and early parasitics, one corner and mode a
# session; with XTALK_TRANSITIONS set, the nets' transitions are written as well

source $::env(FLOW_LIB)/kit.tcl
set_thread_count $::env(THREADS)
set level $::env(XTALK_LEVEL)
set corner $::env(XTALK_CORNER)
set mode $::env(XTALK_MODE)
set report $::env(XTALK_REPORT)
file delete $report

# Constraints of the mode
set constraints $::env(XTALK_SDC)
if {[llength $constraints] == 0} {
    error "no constraint file given for $level, mode $mode"
}
foreach file [concat $constraints $::env(XTALK_NETLISTS) $::env(XTALK_SPEF_LATE) $::env(XTALK_SPEF_EARLY)] {
    if {![file readable $file]} {
        error "$file does not exist"
    }
}

# Liberty of the corner
if {![dict exists $corner_libs $corner]} {
    error "unknown corner $corner, not one of [dict keys $corner_libs]"
}
foreach lib [concat [dict get $corner_libs $corner] $::env(XTALK_LIBS)] {
    read_liberty $lib
}
foreach netlist $::env(XTALK_NETLISTS) {
    read_verilog $netlist
}
set design [expr {$level eq "flat" ? "halfbeak_mtp" : $level}]
link_design $design

set clock_tree_built 1
foreach sdc $constraints {
    read_sdc $sdc
}
set clocks [lmap clock [all_clocks] { if {[$clock is_virtual]} continue; set clock }]
if {[llength $clocks] == 0} {
    error "no clock defined in [join $constraints {, }]"
}
set_propagated_clock $clocks

# Late parasitics for the max side of each check and early for the min side. The flat design reads
# the top's file and the sector's once for each instance.
set sectors {u_sector0 u_sector1 u_sector2 u_sector3}
foreach {side files} [list -max $::env(XTALK_SPEF_LATE) -min $::env(XTALK_SPEF_EARLY)] {
    read_spef $side [lindex $files 0]
    if {$level eq "flat"} {
        foreach sector $sectors {
            read_spef $side -path $sector [lindex $files 1]
        }
    }
}

# Every driver of a net that has a wire must have parasitics
set annotation_file $report.annotation
report_parasitic_annotation -report_unannotated > $annotation_file
set annotation [open $annotation_file]
set annotation_lines [split [read $annotation] "\n"]
close $annotation
if {[lsearch -regexp $annotation_lines {^Found }] < 0} {
    error "no parasitic annotation summary in $annotation_file"
}
set missing 0
foreach line [lsearch -all -inline -not -regexp $annotation_lines {^Found |^\s*$}] {
    set name [string trim $line]
    if {[regexp {/L_(HI|LO)$} $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} {
            continue
        }
        if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
            continue
        }
    }
    incr missing
}

# Transitions of every net: the fastest at a driver and the slowest at any pin, each over rise and
# fall and over the early and late parasitics
if {[info exists ::env(XTALK_TRANSITIONS)]} {
    set out [open $::env(XTALK_TRANSITIONS) w]
    foreach net [get_nets -hierarchical *] {
        set fastest ""
        set slowest 0.0
        set kind data
        # A sector's port pin stands for the driver inside it on the top's net
        foreach pin [get_pins -quiet -of_objects $net] {
            if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} {
                set kind clock
            }
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew] && $slew > $slowest} {
                set slowest $slew
            }
            if {[get_property $pin direction] eq "output"} {
                set slew [get_property $pin slew_min]
                if {[string is double -strict $slew] && ($fastest eq "" || $slew < $fastest)} {
                    set fastest $slew
                }
            }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "input"} {
                set slew [get_property $port slew_min]
                if {[string is double -strict $slew] && ($fastest eq "" || $slew < $fastest)} {
                    set fastest $slew
                }
            }
        }
        if {$fastest eq ""} {
            continue
        }
        puts $out [format "%s %.5f %.5f %s" [get_full_name $net] $fastest $slowest $kind]
    }
    close $out
}

# Switching windows of every net: the earliest and latest arrival of each edge over its pins, with
# the slowest transition
if {[info exists ::env(XTALK_WINDOWS)]} {
    set out [open $::env(XTALK_WINDOWS) w]
    foreach net [get_nets -hierarchical *] {
        set window {}
        set slowest 0.0
        set domains {}
        foreach pin [get_pins -quiet -of_objects $net] {
            foreach clock [get_property $pin clock_domains] {
                lappend domains [get_name $clock]
            }
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew] && $slew > $slowest} {
                set slowest $slew
            }
            foreach edge {rise fall} {
                set early [get_property $pin arrival_min_$edge]
                set late [get_property $pin arrival_max_$edge]
                if {![string is double -strict $early] || ![string is double -strict $late]} {
                    continue
                }
                if {![dict exists $window $edge]} {
                    dict set window $edge [list $early $late]
                } else {
                    lassign [dict get $window $edge] first last
                    dict set window $edge [list [expr {min($first, $early)}] [expr {max($last, $late)}]]
                }
            }
        }
        set line [get_full_name $net]
        append line [format " %.5f" $slowest]
        append line " [join [lsort -unique $domains] ,]"
        foreach edge {rise fall} {
            if {[dict exists $window $edge]} {
                append line [format " %s %.5f %.5f" $edge {*}[dict get $window $edge]]
            } else {
                append line " $edge none none"
            }
        }
        puts $out $line
    }
    close $out
}

# Data and clock-path transitions at every pin, late side, against the limits of the corner
set data_limit $::env(XTALK_DATA_LIMIT)
set clock_limit $::env(XTALK_CLOCK_LIMIT)
set data_over 0
set clock_over 0
set over_file [open $report.over w]
set data_worst 0.0
set data_worst_pin none
set clock_worst 0.0
set clock_worst_pin none
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || [get_nets -quiet -of_objects $pin] in {"" NULL}} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        error "no transition at [get_full_name $pin]: $slew"
    }
    set clock [sta::is_clock $pin]
    if {$slew > ($clock ? $clock_limit : $data_limit)} {
        incr [expr {$clock ? "clock_over" : "data_over"}]
        puts $over_file [format "%s %.4f %s %s" [expr {$clock ? "clock" : "data"}] $slew [get_full_name $pin] \
            [get_full_name [get_nets -of_objects $pin]]]
    }
    if {$clock} {
        if {$slew > $clock_worst} {
            set clock_worst $slew
            set clock_worst_pin [get_full_name $pin]
        }
    } elseif {$slew > $data_worst} {
        set data_worst $slew
        set data_worst_pin [get_full_name $pin]
    }
}

close $over_file

# Setup without the common clock path's credit, since launch and capture are a cycle apart and see
# different neighbours switch on the shared path; hold with the full credit, since both are one edge
# The paths of every endpoint within XTALK_PATH_SLACK go out as well, for the early bound that the
# timer cannot take
set paths_slack $::env(XTALK_PATH_SLACK)
set sta_crpr_enabled 0
set setup [worst_slack -max]
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 4 > $report.setup
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $paths_slack \
    -format json -fields {net} > $report.setup.json
set sta_crpr_enabled 1
set hold [worst_slack -min]
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 4 > $report.hold
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $paths_slack \
    -format json -fields {net} > $report.hold.json

set out [open $report w]
puts $out "$level, mode $mode, corner $corner"
puts $out "late parasitics [join $::env(XTALK_SPEF_LATE) {, }]"
puts $out "early parasitics [join $::env(XTALK_SPEF_EARLY) {, }]"
puts $out "constraints [join $constraints {, }]"
puts $out [format "setup worst slack: %.4f ns" $setup]
puts $out [format "hold worst slack: %.4f ns" $hold]
puts $out [format "data-path worst slew: %.4f ns at %s" $data_worst $data_worst_pin]
puts $out [format "clock-path worst slew: %.4f ns at %s" $clock_worst $clock_worst_pin]
puts $out [format "data-path pins over %.4f ns: %d" $data_limit $data_over]
puts $out [format "clock-path pins over %.4f ns: %d" $clock_limit $clock_over]
puts $out "drivers without parasitics, ties and unloaded outputs aside: $missing"
close $out
