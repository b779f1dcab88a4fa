# mtp_sector, scan shift mode, release 1.1: read after the mode's own constraints

# data transition
# The limit follows the corner whose Liberty is loaded, as the clock-path limit does. The limits are
# derived in the document Implementation, section Data transitions.
if {[llength [get_libs -quiet sg13g2_stdcell_slow_1p08V_125C]]} {
    set data_slew_limit 0.80
} elseif {[llength [get_libs -quiet sg13g2_stdcell_typ_1p20V_25C]]} {
    set data_slew_limit 0.54
} elseif {[llength [get_libs -quiet sg13g2_stdcell_fast_1p32V_m40C]]} {
    set data_slew_limit 0.40
} else {
    error "no standard-cell Liberty of the slow, typical or fast corner is loaded"
}
set_max_transition $data_slew_limit [current_design]
