# Tie nets of the spare clusters routed alone. In a session of its own, read from the DEF, every
# other net is made special with its wires as special wiring, which the router keeps as they are.
# Left as signal nets, the router moves neighbouring wires and the clock trunks too.

source $::env(FLOW_LIB)/kit.tcl
set_thread_count $::env(THREADS)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef $::env(ROUTE_LEFS) {
    read_lef $lef
}
read_def $::env(ROUTE_DEF)

set block [ord::get_db_block]
set shape [odb::dbShape]
set held 0
set held_wires {}
set tie_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[string match spare_*_low_* [$net getName]]} {
        incr tie_nets
        continue
    }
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
puts "nets held as special wiring: $held, tie nets to route: $tie_nets"
if {$tie_nets == 0} {
    error "no tie nets in $::env(ROUTE_DEF)"
}

set_routing_layers -signal $::env(ROUTE_LAYERS)
global_route -allow_congestion -verbose
lassign [split $::env(ROUTE_LAYERS) -] bottom top
detailed_route -output_drc $::env(ROUTE_OUT).drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set violations [regexp -all -line {^violation type} [read [open $::env(ROUTE_OUT).drc.rpt]]]
if {$violations > 0} {
    error "$violations violations left by the router, in $::env(ROUTE_OUT).drc.rpt"
}
# Only the tie nets' wiring is taken from here. The held wiring is dropped first, because the DEF
# writer takes no special wire of odd width, which some of the router's patches have.
foreach special $held_wires {
    odb::dbSWire_destroy $special
}
write_def $::env(ROUTE_OUT).def
