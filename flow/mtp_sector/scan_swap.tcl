# mtp_sector scan flops, swapped in before the power grid exists

source $::env(LEVEL_DIR)/setup.tcl
load_stage 2_1_floorplan

set swapped [swap_scan_flops scan_en $off_chain_patterns]
puts "scan flops: $swapped"

save_stage 2_2_scan_swap
