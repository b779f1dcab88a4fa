# mtp_sector detailed route

set ::timing_corners {slow fast}
set ::clock_tree_built 1
source $::env(LEVEL_DIR)/setup.tcl
load_stage 5_2_fill

set_routing_layers -signal $signal_layers
route_detailed 5_3_route Metal5
check_antennas -report_file [stage_path 5_3_route antenna.rpt]

save_stage 5_3_route
