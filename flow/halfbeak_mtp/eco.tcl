# halfbeak_mtp timing ECO on the routed database, judged on extracted wires

set ::timing_corners {slow fast}
set ::scan_enable_free 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_top_stage 5_3_route

extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef [stage_path 5_3_route spef]
read_spef [stage_path 5_3_route spef]
set report [stage_path 5_4_eco timing.rpt]
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report

# Repair
# Fillers come out so that new cells find room, and only the nets that changed are routed again.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -output_drc [stage_path 5_4_eco drc.rpt] -bottom_routing_layer Metal2 -top_routing_layer TopMetal2 \
    -verbose 1

# Wires that the route lengthened past the guides, such as those from the south pins up the
# channel to their port buffers, get a diode or a bridge on the detailed route.
if {[check_antennas] > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc [stage_path 5_4_eco drc.rpt] -bottom_routing_layer Metal2 \
        -top_routing_layer TopMetal2 -verbose 1
}
check_antennas -report_file [stage_path 5_4_eco antenna.rpt]

save_stage 5_4_eco

extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef [stage_path 5_4_eco spef]
read_spef [stage_path 5_4_eco spef]
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $report
