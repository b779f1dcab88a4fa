# mtp_sector abstract and slow-corner timing model for the top

set ::timing_view 1
source $::env(LEVEL_DIR)/setup.tcl
load_stage 3_3_place

estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/mtp_sector.lef
write_timing_model -library_name mtp_sector_slow $::env(VIEWS_DIR)/mtp_sector_slow.lib
