# Stream a routed database to GDS with the layout tool's own writer and the kit's cell layouts

source $::env(FLOW_LIB)/kit.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(GDS_DB)

# The SRAM layout places bit-cell views that are drawn empty
write_gds -tech $kit_platform/sg13g2.lyt \
    -cells [list $kit_platform/gds/sg13g2_stdcell.gds $kit_ref/sg13g2_sram/gds/$sram_master.gds] \
    -allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)} \
    $::env(GDS_FILE)
