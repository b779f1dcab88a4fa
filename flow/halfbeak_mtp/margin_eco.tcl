# halfbeak_mtp release 1.1: one round of the data transition and setup margin ECO, on the routed
# database of release 1.0 or of the round before

set ::timing_corners $::env(ECO_CORNERS)
set ::scan_enable_free 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $::env(ECO_LIB)
source [file join [file dirname $::env(ECO_LIB)] rails.tcl]
read_top_views
read_db $::env(ECO_START)
read_constraints
set_routing_layers -signal $signal_layers
read_corner_parasitics $::env(ECO_SPEF)

set stage $::env(ECO_STAGE)
set report [stage_path $stage timing.rpt]
file delete $report
report_eco $report "before the round, corners $::timing_corners"

# Cells that the round places keep their supply stubs clear of stubs across a rail (see rails.tcl)
rename legalize_changed legalize_changed_in_rows
proc legalize_changed {before} {
    legalize_changed_in_rows $before
    separate_rail_stubs $before
}

# Setup is aimed at 0.9 ns, a tenth of the period with some room for the wires still to be routed,
# and hold at 0.1 ns, as in the layout's own ECO. A round given the nets still over the transition
# limit at some corner splits those alone, and where there are none it leaves the layout as it is.
# Hold repair adds delay only at ends below the margin. Delay added beyond it went mostly onto the
# link inputs, which switch every cycle at the west edge, the far end of the supply from the taps,
# and raised the static drop there from 0.787% to 0.859%.
source $::env(ECO_HOLD_HOOK)
hold_clock_network
set ::eco_before [cell_snapshot]
set violators {}
if {$::env(ECO_VIOLATORS) ne ""} {
    set violators [read_net_list $::env(ECO_VIOLATORS)]
    puts "nets over the transition limit at some corner: [llength $violators]"
}
if {$::env(ECO_VIOLATORS) eq "" || [llength $violators] > 0} {
    repair_margin 0.9 0.1 $violators repair_hold_missed
    route_eco $stage TopMetal2
}
save_stage $stage

set out [open $report a]
puts $out "\n[eco_figures $::eco_before]"
close $out
