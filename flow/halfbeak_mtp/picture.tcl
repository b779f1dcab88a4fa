# halfbeak_mtp picture of a stage from its DEF

source $::env(FLOW_LIB)/kit.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(SECTOR_LEF)
read_def $::env(PICTURE_DEF)

save_image -resolution 4.0 $::env(PICTURE)
