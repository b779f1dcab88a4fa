# halfbeak_mtp timing ECO on the routed database, judged on extracted wires

set ::timing_corners {slow fast}
set ::scan_enable_free 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_top_stage 5_3_route

eco_on_routes TopMetal2
