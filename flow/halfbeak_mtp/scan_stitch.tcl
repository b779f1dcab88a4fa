# halfbeak_mtp scan chains of the top's own flops, by location

source [file join [file dirname [info script]] setup.tcl]

load_top_stage 3_1_global_place

set block [ord::get_db_block]

# The root of a register's clock, through clock gates and buffers
proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set gate [$driver getInst]
        set iterm [$gate findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$gate findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Core clock flops are split into equal quarters, west and east, then south and
# north within each half, and each quarter feeds the sector in its corner with
# four segments: segment k runs from scan_in[k] into chain k mod 4 of sector
# k / 4. Equal quarters keep the sixteen chains equal in length. The register
# clock flops form chain 16 on their own.
set register_flops {}
set core_flops {}
foreach inst [scan_flops] {
    set root [clock_root $inst]
    if {$root eq "reg_clk"} {
        lappend register_flops $inst
    } elseif {$root eq "clk"} {
        lappend core_flops [list $inst {*}[inst_centre $inst]]
    } else {
        error "scan flop [$inst getName] has no clock from a port"
    }
}
set core_flops [lsort -integer -index 1 $core_flops]
set half [expr {[llength $core_flops] / 2}]
set sector_flops {}
foreach {column members} [list 0 [lrange $core_flops 0 [expr {$half - 1}]] 1 [lrange $core_flops $half end]] {
    set members [lsort -integer -index 2 $members]
    set quarter [expr {[llength $members] / 2}]
    dict set sector_flops $column [lmap flop [lrange $members 0 [expr {$quarter - 1}]] {lindex $flop 0}]
    dict set sector_flops [expr {$column + 2}] [lmap flop [lrange $members $quarter end] {lindex $flop 0}]
}

foreach sector {0 1 2 3} {
    set sector_inst [$block findInst u_sector$sector]
    set flops [dict get $sector_flops $sector]
    set segments [order_scan_chains $flops 4 3.78]
    for {set chain 0} {$chain < 4} {incr chain} {
        set net [port_net "scan_in\[[expr {4 * $sector + $chain}]\]"]
        foreach inst [lindex $segments $chain] {
            [$inst findITerm SCD] connect $net
            set net [output_net $inst Q]
        }
        set sector_input [$sector_inst findITerm "scan_in\[$chain\]"]
        $sector_input disconnect
        $sector_input connect $net
    }
    puts "sector $sector: [llength $flops] scan flops in its four top segments"
}
connect_scan_chain [lindex [order_scan_chains $register_flops 1 3.78] 0] {scan_in[16]} {scan_out[16]}
puts "chain 16: [llength $register_flops] scan flops"

save_stage 3_2_scan_stitch
