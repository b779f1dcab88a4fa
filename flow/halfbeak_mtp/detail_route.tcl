# halfbeak_mtp detailed route

set ::timing_corners {slow fast}
set ::scan_enable_free 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_top_stage 5_2_fill

detailed_route -output_drc [stage_path 5_3_route drc.rpt] -bottom_routing_layer Metal2 -top_routing_layer TopMetal2 \
    -verbose 1
check_antennas -report_file [stage_path 5_3_route antenna.rpt]

save_stage 5_3_route
