# Setup, hold, data and clock-path slew of one level, mode, corner and extraction, one session each

# Design, constraints, parasitics and clock-path slew, loaded and checked by the own clock slew check
# That check stops on a pin over its limit or a clock driver without parasitics once its report is
# written. Its verdict goes into this report, which the fill check judges.
set clock_report $::env(CLOCK_SLEW_REPORT)
file delete $clock_report
set clock_check passed
if {[catch {source [file join [file dirname [info script]] check_clock_slew.tcl]} message]} {
    if {![file exists $clock_report]} {
        error $message
    }
    set clock_check "failed: $message"
}
set clock_worst [lindex $worst 0]
if {![string is double -strict $clock_worst]} {
    error "no worst clock-path slew in $clock_report"
}

# Data-path limit as the timer holds it, from the constraints that the clock slew check wrote back
set sdc_file [open $held_sdc]
set data_limit ""
foreach line [split [read $sdc_file] "\n"] {
    regexp {^set_max_transition\s+([0-9.eE+-]+)\s+\[current_design\]} $line -> data_limit
}
close $sdc_file
if {![string is double -strict $data_limit]} {
    error "no data transition limit on the design in [join $constraints {, }]"
}

# Data-path pins: every pin on a net outside the clock network
set data_worst 0.0
set data_worst_pin none
set data_over 0
foreach pin $pins {
    if {[sta::is_clock $pin]} {
        continue
    }
    if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        error "no slew at [get_full_name $pin]: $slew"
    }
    if {$slew > $data_limit} {
        incr data_over
    }
    if {$slew > $data_worst} {
        set data_worst $slew
        set data_worst_pin [get_full_name $pin]
    }
}

# Drivers without parasitics, ties and outputs that drive nothing aside. The timer gives a pin on no
# net the net NULL, and the top leaves some sector outputs on a net of their own, which has no wire.
set missing 0
foreach name [dict keys $unannotated] {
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

# Hold slack of every endpoint, for the bound on floating fill
set endpoints [open $::env(FILL_TIMING_ENDPOINTS) w]
foreach endpoint [sta::endpoints] {
    set slack [get_property $endpoint slack_min]
    if {[string is double -strict $slack] && $slack < 1e6} {
        puts $endpoints [format "%.5f %s" $slack [get_full_name $endpoint]]
    }
}
close $endpoints

set setup [worst_slack -max]
set hold [worst_slack -min]
set out [open $::env(FILL_TIMING_REPORT) w]
puts $out "$level, mode $mode, corner $corner"
puts $out "parasitics $::env(CLOCK_SLEW_SPEF)"
puts $out "constraints [join $constraints {, }]"
puts $out [format "setup worst slack: %.4f ns" $setup]
puts $out [format "hold worst slack: %.4f ns" $hold]
puts $out [format "data-path worst slew: %.4f ns at %s" $data_worst $data_worst_pin]
puts $out [format "data-path limit: %.4f ns, pins over it: %d" $data_limit $data_over]
puts $out [format "clock-path worst slew: %.4f ns" $clock_worst]
puts $out "clock-path check: $clock_check"
puts $out "drivers without parasitics, ties and unloaded outputs aside: $missing"
close $out
report_checks -path_delay min_max -group_path_count 3 -fields {slew cap} -digits 4 > $::env(FILL_TIMING_REPORT).paths
