# Flat timing of the top with its four sectors, one mode a session, at the slow and fast corners

source $::env(FLOW_LIB)/kit.tcl
set_thread_count $::env(THREADS)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)

# Constraint files, read in order, and the least slack of each check
set constraints $::env(FLAT_SDC)
if {[llength $constraints] == 0} {
    error "no constraint file given for mode $mode"
}
foreach sdc $constraints {
    if {![file readable $sdc]} {
        error "constraint file $sdc of mode $mode does not exist"
    }
}
foreach name {FLAT_SETUP_MIN FLAT_HOLD_MIN} {
    if {![string is double -strict $::env($name)]} {
        error "$name is not a number: '$::env($name)'"
    }
}

# Libraries by corner
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
read_liberty -corner fast $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit_ref/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib

# Both levels linked flat
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design halfbeak_mtp

# Placed netlists have no clock tree yet, so their clocks stay ideal
set clock_tree_built $::env(FLAT_PROPAGATED)
foreach sdc $constraints {
    read_sdc $sdc
}
if {[llength [all_clocks]] == 0} {
    error "no clock defined in [join $constraints {, }]"
}
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Parasitics: slow with max RC, fast with min RC
foreach corner {slow fast} {
    set files $::env(FLAT_SPEF_[string toupper $corner])
    read_spef -corner $corner [lindex $files 0]
    foreach sector {u_sector0 u_sector1 u_sector2 u_sector3} {
        read_spef -corner $corner -path $sector [lindex $files 1]
    }
}

# Worst slack by corner, with the worst paths
# Setup at slow and hold at fast must keep their least slack, and every other check must be met. A
# check with no timed path reports a huge slack, and fails rather than passing.
set failed 0
set below {}
set out [open $report w]
puts $out "constraints: [join $constraints {, }]"
foreach corner {slow fast} {
    foreach {side check} {-max setup -min hold} {
        set slack [worst_slack $side -corner $corner]
        set total [total_negative_slack $side -corner $corner]
        set least 0.0
        if {$check eq "setup" && $corner eq "slow"} {
            set least $::env(FLAT_SETUP_MIN)
        } elseif {$check eq "hold" && $corner eq "fast"} {
            set least $::env(FLAT_HOLD_MIN)
        }
        puts $out [format "%-6s %-6s %-5s worst slack %8.3f ns, total %8.3f ns, least %6.3f ns" \
            $mode $corner $check $slack $total $least]
        if {$slack > 1e6} {
            set failed 1
        } elseif {$slack < $least} {
            lappend below [format "BELOW %s %s %s: worst slack %.4f ns, least %.4f ns" $mode $corner $check $slack $least]
            set failed 1
        }
    }
}
foreach {side check} {max setup min hold} {
    puts $out "$check failing endpoints, both corners: [sta::endpoint_violation_count $side]"
}

# Every driver but the tie cells must have parasitics, or a sector's SPEF missed its instance. An
# output on no net, as every spare cell's is, has no wire to annotate.
report_parasitic_annotation -report_unannotated > $report.annotation
set annotation [open $report.annotation]
set unannotated [lsearch -all -inline -not -regexp [split [read $annotation] "\n"] {^Found |/L_(HI|LO)$|^\s*$}]
close $annotation
set missing {}
set open_outputs 0
foreach line $unannotated {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin ne "" && [llength [get_nets -quiet -of_objects $pin]] == 0} {
        incr open_outputs
        continue
    }
    lappend missing $line
}
puts $out "outputs on no net, which have no wire: $open_outputs"
puts $out "drivers without parasitics, ties aside: [llength $missing]"
if {[llength $missing] > 0} {
    set failed 1
}
foreach line $below {
    puts $out $line
}
close $out
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min_max -group_path_count 3 -fields {slew cap fanout} -digits 3 \
        >> $report.paths
}
if {$failed} {
    error "mode $mode failed, see $report"
}
