# halfbeak_mtp release 1.2: spare clusters in the free sites of release 1.1's routed database

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname $::env(SPARES_LIB)] rails.tcl]
source $::env(SPARES_LIB)
read_top_views
read_db $::env(SPARES_START)

# The trunks: every net from the clk pin to a sector's clk pin
set block [ord::get_db_block]
set trunk_nets {}
foreach sector {u_sector0 u_sector1 u_sector2 u_sector3} {
    set iterm [[$block findInst $sector] findITerm clk]
    while {1} {
        set net [$iterm getNet]
        if {[$net getName] in $trunk_nets} break
        lappend trunk_nets [$net getName]
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq {}} break
        set iterm {}
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set iterm $input
            }
        }
        if {$iterm eq {}} break
    }
}
puts "trunk nets: $trunk_nets"

remove_fillers
place_spare_clusters $::env(SPARE_CLUSTERS) $trunk_nets $::env(SPARE_AVOID)
place_fillers

write_db $::env(SPARES_OUT).odb
write_def $::env(SPARES_OUT).def
