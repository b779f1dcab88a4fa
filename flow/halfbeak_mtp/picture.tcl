# halfbeak_mtp picture of a stage from its DEF

source $::env(FLOW_LIB)/kit.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(SECTOR_LEF)
read_def $::env(PICTURE_DEF)

save_image -resolution 3.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
