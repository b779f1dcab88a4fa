# Stream a routed database to GDS with the layout tool's own writer and the kit's cell and SRAM layouts.
# A level that places hardened blocks names their abstracts in GDS_LEFS and their layouts in GDS_CELLS.

source $::env(FLOW_LIB)/kit.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set block_lefs [expr {[info exists ::env(GDS_LEFS)] ? $::env(GDS_LEFS) : {}}]
set block_cells [expr {[info exists ::env(GDS_CELLS)] ? $::env(GDS_CELLS) : {}}]
foreach lef $block_lefs {
    read_lef $lef
}
read_db $::env(GDS_DB)

# The SRAM layout places bit-cell views that are drawn empty
write_gds -tech $kit_platform/sg13g2.lyt \
    -cells [concat [list $kit_platform/gds/sg13g2_stdcell.gds $kit_ref/sg13g2_sram/gds/$sram_master.gds] $block_cells] \
    -allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)} \
    $::env(GDS_FILE)
