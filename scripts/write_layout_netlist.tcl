# Verilog netlist of a placed database, and its estimated parasitics, for the project's own checks

source $::env(FLOW_LIB)/kit.tcl
set_thread_count $::env(THREADS)

read_kit_views
read_db $::env(NETLIST_DB)

# A net left behind under a port's name would be read as the port's net, so it is renamed in both files
set block [ord::get_db_block]
foreach net [$block getNets] {
    set port [$block findBTerm [$net getName]]
    if {$port ne "NULL" && [$port getNet] ne $net} {
        $net rename "[$net getName]_unused"
    }
}

write_verilog $::env(NETLIST_OUT)

set_kit_parasitics
estimate_parasitics -placement -spef_file $::env(NETLIST_SPEF)
