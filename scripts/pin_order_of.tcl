# Pin order of a saved database

source [file join [file dirname [info script]] .. flow lib kit.tcl]
set extra_lefs {}
if {[info exists ::env(PIN_EXTRA_LEFS)]} {
    set extra_lefs $::env(PIN_EXTRA_LEFS)
}
read_kit_views $extra_lefs
read_db $::env(PIN_DB)
source [file join [file dirname [info script]] pin_order.tcl]
