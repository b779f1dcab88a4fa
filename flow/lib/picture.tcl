# Picture of a stage from its DEF

source [file join [file dirname [info script]] kit.tcl]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/*" visible false
save_image -resolution 1.0 $::env(PICTURE)
