# mtp_sector final database, netlist and parasitics, with timing at each corner on extracted wires

set ::timing_corners {slow fast}
set ::clock_tree_built 1
source $::env(LEVEL_DIR)/setup.tcl
load_stage 5_4_eco

# Hand-off
# The database and DEF are written ahead of extraction, which drops the router's patches.
set final_dir $::env(FINAL_DIR)
write_db $final_dir/final.odb
write_def $final_dir/final.def
write_verilog -remove_cells {sg13g2_fill_*} $final_dir/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $final_dir/final_pg.v

# Extraction
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $final_dir/final.spef
read_spef $final_dir/final.spef

# Reports
set report $final_dir/timing.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
foreach corner $::timing_corners {
    report_checks -corner $corner -path_delay max -digits 3 >> $report
    report_checks -corner $corner -path_delay min -digits 3 >> $report
}
report_checks -corner slow -through [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == output"] \
    -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -digits 3 >> $report
report_design_area >> $report

# Trunk widths as routed, by layer, in database units
set block [ord::get_db_block]
set trunk_report [open $final_dir/trunk.rpt w]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} {
        continue
    }
    set widths {}
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            set box [$shape getBox]
            dict incr widths "[[$shape getTechLayer] getName] [expr {min([$box dx], [$box dy])}]"
        }
    }
    puts $trunk_report "[$net getName] [$rule getName]: $widths"
}
close $trunk_report
check_antennas -report_file $final_dir/antenna.rpt
