# mtp_sector legal placement and its timing

source $::env(LEVEL_DIR)/setup.tcl
load_stage 3_2_scan_stitch

# A buffer at every port, so that the top sees one cell behind each pin
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_3_place

save_stage 3_3_place
