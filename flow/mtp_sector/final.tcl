# mtp_sector final database, netlist and parasitics, with timing at each corner on extracted wires

set ::timing_corners {slow fast}
set ::clock_tree_built 1
source $::env(LEVEL_DIR)/setup.tcl
load_stage 5_4_eco

set final_dir $::env(FINAL_DIR)
write_final $final_dir

# Reports, with the SRAM read paths in full beside the worst paths
report_final $final_dir {
    report_checks -corner slow -through [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == output"] \
        -format full_clock_expanded -digits 3 >> $report
}
report_trunks $final_dir/clock_trunks.rpt
