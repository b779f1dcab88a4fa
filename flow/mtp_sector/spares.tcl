# mtp_sector release 1.2: spare clusters in the free sites of release 1.1's routed database

source $::env(LEVEL_DIR)/setup.tcl
source [file join [file dirname $::env(SPARES_LIB)] rails.tcl]
source $::env(SPARES_LIB)
read_kit_views
read_db $::env(SPARES_START)

# The trunk: the clk pin's net and the root buffer's output under the trunk rule
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set trunk_nets [list [$clock_net getName]]
foreach iterm [$clock_net getITerms] {
    foreach output [[$iterm getInst] getITerms] {
        set net [$output getNet]
        if {[$output isOutputSignal] && $net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
            lappend trunk_nets [$net getName]
        }
    }
}
puts "trunk nets: $trunk_nets"

remove_fillers
place_spare_clusters $::env(SPARE_CLUSTERS) $trunk_nets $::env(SPARE_AVOID)
place_fillers

write_db $::env(SPARES_OUT).odb
write_def $::env(SPARES_OUT).def
