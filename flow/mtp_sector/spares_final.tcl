# mtp_sector release 1.2: final database and netlists with the spare clusters, from the DEF with the
# tie nets spliced in, timed at each corner on its extraction

set ::timing_corners {slow fast}
set ::clock_tree_built 1
source $::env(LEVEL_DIR)/setup.tcl
source $::env(ECO_LIB)
source $::env(SPARES_LIB)
read_kit_views
read_def $::env(SPARES_DEF)
read_constraints
check_spare_supplies

set final_dir $::env(FINAL_DIR)
write_db $final_dir/final.odb
write_def $final_dir/final.def
write_verilog -remove_cells {sg13g2_fill_*} $final_dir/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $final_dir/final_pg.v

read_corner_parasitics $final_dir/final.spef
report_final $final_dir {
    report_checks -corner slow -through [get_pins -of_objects [get_cells -hierarchical *u_macro] \
        -filter "direction == output"] -format full_clock_expanded -digits 3 >> $report
}
report_trunks $final_dir/clock_trunks.rpt
