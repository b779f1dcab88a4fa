# mtp_sector global placement, timing driven, before the chains exist

source $::env(LEVEL_DIR)/setup.tcl
load_stage 2_3_power_grid

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

save_stage 3_1_global_place
