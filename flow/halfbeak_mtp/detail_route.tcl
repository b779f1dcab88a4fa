# halfbeak_mtp detailed route

set ::timing_corners {slow fast}
set ::scan_enable_free 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_top_stage 5_2_fill

route_detailed 5_3_route TopMetal2
check_antennas -report_file [stage_path 5_3_route antenna.rpt]

save_stage 5_3_route
