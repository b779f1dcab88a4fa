# halfbeak_mtp timing model of one corner, from the routed top with its extracted wires

# One corner a session, because with several loaded every model takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set ::timing_corners [list $corner]
set ::timing_view 1
set ::clock_tree_built 1
source $::env(LEVEL_DIR)/setup.tcl
read_top_views
read_db $::env(FINAL_DIR)/final.odb
read_constraints
read_spef $::env(FINAL_DIR)/final.spef

write_timing_model -corner $corner -library_name halfbeak_mtp_$corner $::env(VIEWS_DIR)/halfbeak_mtp_$corner.lib
