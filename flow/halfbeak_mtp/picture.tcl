# halfbeak_mtp picture of a stage from its DEF

source $::env(FLOW_LIB)/kit.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(SECTOR_LEF)
read_def $::env(PICTURE_DEF)

# Supply and signal wires are hidden, so that the sectors, the keep-out, the spine's cells and the
# clock wires show
save_image -resolution 3.6 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} $::env(PICTURE)
