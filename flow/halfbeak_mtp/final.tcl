# halfbeak_mtp final database, netlist and parasitics, with timing at each corner on extracted wires

set ::timing_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_top_stage 5_4_eco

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
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -digits 3 >> $report
report_design_area >> $report
check_antennas -report_file $final_dir/antenna.rpt

# Sector trunks
# Each net under the trunk rule, with its wire length at the rule's width and the length below it,
# which is left only where the router enters a pin.
set trunks [open $final_dir/clock_trunks.rpt w]
set shape [odb::dbShape]
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
    set rule_widths {}
    foreach layer_rule [$rule getLayerRules] {
        dict set rule_widths [[$layer_rule getLayer] getName] [$layer_rule getWidth]
    }
    set wide 0.0
    set narrow 0.0
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set box [$shape getBox]
        set length [expr {max([$box dx], [$box dy]) / 1000.0}]
        if {min([$box dx], [$box dy]) >= [dict get $rule_widths [[$shape getTechLayer] getName]]} {
            set wide [expr {$wide + $length}]
        } else {
            set narrow [expr {$narrow + $length}]
        }
    }
    puts $trunks [format "%-40s %s wide %.1f um narrow %.1f um" [$net getName] [$rule getName] $wide $narrow]
}
close $trunks
