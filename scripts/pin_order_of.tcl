# Pin order of a saved database

source [file join [file dirname [info script]] .. flow lib kit.tcl]
read_kit_views
read_db $::env(PIN_DB)
source [file join [file dirname [info script]] pin_order.tcl]
