# mtp_sector settings shared by its layout steps

source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/scan.tcl

set signal_layers Metal2-Metal5
set supply_layer TopMetal1

# Scan enable switches in every layout step (see the constraints)
set ::scan_enable_free 1

# Synchronizer first stages stay plain flops, off every chain
set off_chain_patterns [list {*.first_stage$*} {*.stage_n\[0\]$*}]
set scan_chain_count 4
