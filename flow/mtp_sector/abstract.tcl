# mtp_sector abstract for the top

source $::env(LEVEL_DIR)/setup.tcl
read_kit_views
read_db $::env(FINAL_DIR)/final.odb

# Every signal layer is blocked over the die, but TopMetal1 holds only the supply pins, which the
# top reaches from TopMetal2, so its blockage comes out again.
set lef $::env(VIEWS_DIR)/mtp_sector.lef
write_abstract_lef -bloat_occupied_layers $lef
set file [open $lef]
set text [read $file]
close $file
regsub {(\n\s*OBS\s*\n(?:.*\n)*?)\s*LAYER TopMetal1 ;\n\s*RECT[^;]*;\n} $text {\1} text
set file [open $lef w]
puts -nonewline $file $text
close $file
