# Layout netlist for eqcheck: the scan outputs come off, as they do off the reference

source $::env(FLOW_LIB)/kit.tcl
read_kit_views
read_db $::env(EQUIVALENCE_DB)

foreach port [[ord::get_db_block] getBTerms] {
    if {[string match "scan_out*" [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}

write_verilog $::env(EQUIVALENCE_NETLIST)
