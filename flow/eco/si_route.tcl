# Victims of crosstalk and glitch noise routed again alone, at twice the spacing of their layers.
# As for the spare tie nets, every other net is made special with its wires as special wiring, so
# that the router keeps them where they are and the victims find clear tracks around them.

source $::env(FLOW_LIB)/kit.tcl
set_thread_count $::env(THREADS)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef $::env(ROUTE_LEFS) {
    read_lef $lef
}
read_def $::env(ROUTE_DEF)

# Victims
set block [ord::get_db_block]
set victims {}
set trunks {}
set names [open $::env(ROUTE_VICTIMS)]
foreach name [split [read $names] "\n"] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "victim $name is no net of [$block getName]"
    }
    if {[$net isSpecial]} {
        error "victim $name is a special net"
    }
    # A clock trunk already has twice the width and spacing, so it stays as it is
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend trunks [$net getName]
        continue
    }
    dict set victims [$net getName] $net
}
close $names
if {[dict size $victims] == 0} {
    error "no victim in $::env(ROUTE_VICTIMS)"
}

# Every other net held as special wiring
set shape [odb::dbShape]
set held 0
set held_wires {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $victims [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        lappend held_wires $special
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set origin [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$box xMin] - [$origin xMin]}] \
                    [expr {[$box yMin] - [$origin yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}

# The victims lose their wires and take the wider spacing
create_ndr -name si_spacing -spacing *2
dict for {name net} $victims {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    assign_ndr -ndr si_spacing -net $name
}
puts "nets held as special wiring: $held, victims to route: [dict size $victims], clock trunks kept: [llength $trunks]"
set listing [open $::env(ROUTE_OUT).nets w]
puts $listing [join [dict keys $victims] "\n"]
close $listing

set_routing_layers -signal $::env(ROUTE_LAYERS)
global_route -allow_congestion -verbose
lassign [split $::env(ROUTE_LAYERS) -] bottom top
detailed_route -output_drc $::env(ROUTE_OUT).drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set violations [regexp -all -line {^violation type} [read [open $::env(ROUTE_OUT).drc.rpt]]]
if {$violations > 0} {
    error "$violations violations left by the router, in $::env(ROUTE_OUT).drc.rpt"
}

# Only the victims' wiring is taken from here
foreach special $held_wires {
    odb::dbSWire_destroy $special
}
write_def $::env(ROUTE_OUT).def
