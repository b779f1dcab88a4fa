# Wire currents of a layout's supply grid by OpenROAD's static drop solver, which sign-off runs, for
# the supply rail round of the ECO (rails.tcl). The layout tool's own solver joins each Metal1 rail
# only at its vias and so gives no current along a rail. Cell powers are OpenSTA's at the typical
# corner with its default activity on the functional constraints; sources are the floorplan's supply
# taps, 30 um each side. The figures serve to rank places on the grid and are no sign-off figure.

source $::env(FLOW_LIB)/kit.tcl
set_thread_count $::env(THREADS)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef $::env(RAIL_LEFS) {
    read_lef $lef
}
foreach lib [concat [dict get $corner_libs typ] $::env(RAIL_LIBS)] {
    read_liberty $lib
}
read_def $::env(RAIL_DEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILE) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

set out_dir $::env(RAIL_CURRENTS)
file mkdir $out_dir
foreach net {VDD VSS} {
    set taps [open $::env(SUPPLY_TAPS)]
    set sources [open $out_dir/$net.vsrc w]
    set count 0
    foreach line [split [string trim [read $taps]] "\n"] {
        lassign $line tap_net layer x y
        if {$tap_net ne $net} continue
        puts $sources "$x, $y, 30, [expr {$net eq "VDD" ? 1.2 : 0.0}]"
        incr count
    }
    close $taps
    close $sources
    if {$count == 0} {
        error "no supply tap of $net in $::env(SUPPLY_TAPS)"
    }
    analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -enable_em -em_outfile $out_dir/$net.current.csv
}
