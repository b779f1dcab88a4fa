# halfbeak_mtp abstract for the chip: outline, pins and blockages of the routed top

source $::env(LEVEL_DIR)/setup.tcl
read_top_views
read_db $::env(FINAL_DIR)/final.odb

# Every layer that the top uses is blocked over the die; the pins stay open at the edges
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/halfbeak_mtp.lef
