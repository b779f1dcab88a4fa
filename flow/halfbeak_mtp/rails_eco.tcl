# halfbeak_mtp release 1.1: the supply rail round after the margin ECO. Sign-off's static drop solver
# joins a rail across a place where supply stubs of cells above and below it meet only through the
# two stubs, and there the whole rail current runs in 0.26 um of Metal1; the worst of these set the
# top's EM figure. OpenROAD's solver, which sign-off runs, has solved the grid of the round before
# (rail_currents.tcl; the layout tool's own solver joins each rail only at its vias, so it gives no
# current along a rail). This round moves a cell clear at each such place that carries half of the
# largest of these currents or more, then routes the nets that moved.

set ::timing_corners slow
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

hold_clock_network
set currents [lmap net {VDD VSS} { file join $::env(RAIL_CURRENTS) $net.current.csv }]
set ::eco_before [cell_snapshot]
remove_fillers
global_route -start_incremental
separate_hot_crossings $currents 0.5
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
route_eco $stage TopMetal2
save_stage $stage

set out [open $report a]
puts $out "\n[eco_figures $::eco_before]"
close $out
report_eco $report "after the round"
