# mtp_sector filler cells ahead of detailed routing

set ::timing_corners {slow fast}
set ::clock_tree_built 1
source $::env(LEVEL_DIR)/setup.tcl
load_stage 5_1_grt

place_fillers

save_stage 5_2_fill
