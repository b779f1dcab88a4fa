# mtp_sector timing ECO on the routed database, judged on extracted wires

set ::timing_corners {slow fast}
set ::clock_tree_built 1
source $::env(LEVEL_DIR)/setup.tcl
load_stage 5_3_route

eco_on_routes Metal5
