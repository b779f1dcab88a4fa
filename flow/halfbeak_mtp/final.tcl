# halfbeak_mtp final database, netlist and parasitics, with timing at each corner on extracted wires

set ::timing_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_top_stage 5_4_eco

set final_dir $::env(FINAL_DIR)
write_final $final_dir
report_final $final_dir
# The sector trunks run at the rule's width but for a few um where the router enters a pin
report_trunks $final_dir/clock_trunks.rpt
