# mtp_sector scan chains, stitched by the flops' places

source $::env(LEVEL_DIR)/setup.tcl
load_stage 3_1_global_place

set chains [order_scan_chains [scan_flops] $scan_chain_count 3.78]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    connect_scan_chain $flops "scan_in\[$chain\]" "scan_out\[$chain\]"
    puts "chain $chain: [llength $flops] flops"
}

# Chain nets pull the flops a little
global_placement -incremental -timing_driven -density 0.60 -pad_left 1 -pad_right 1

save_stage 3_2_scan_stitch
write_verilog [stage_path 3_2_scan_stitch v]
