# Functional view of the top's layout netlist for an equivalence check against the RTL.
#
# In the RTL each sector's scan input j is fed by the top's scan input 4N+j of sector N. Layout puts a
# top segment of the chain ahead of each sector chain, so the sector pin is fed by that segment's last
# flop instead. With scan_en held low that pin is never sampled, so this script returns each sector
# scan input to its RTL port and leaves the rest of the netlist as it is. The top segments' last flops
# then drive nothing in the copy that is compared.

set block [ord::get_db_block]
set returned 0
foreach inst [$block getInsts] {
    if {![regexp {^u_sector(\d)$} [$inst getName] -> sector]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^scan_in\[(\d)\]$} [[$iterm getMTerm] getName] -> chain]} continue
        set port_name "scan_in\[[expr {4 * $sector + $chain}]\]"
        set port [$block findBTerm $port_name]
        if {$port eq "NULL"} {
            error "no port $port_name for [$inst getName]/scan_in\[$chain\]"
        }
        $iterm disconnect
        $iterm connect [$port getNet]
        incr returned
    }
}
puts "sector scan inputs returned to their ports: $returned"
if {$returned != 16} {
    error "expected 16 sector scan inputs, found $returned"
}
