# mtp_sector filler cells ahead of detailed routing

set ::timing_corners {slow fast}
set ::clock_tree_built 1
source $::env(LEVEL_DIR)/setup.tcl
load_stage 5_1_grt

# Plain fillers only, because the kit's decap cells break rule M1.b beside some cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_stage 5_2_fill
