# A routed level's database with its GDS fill written in as special wiring, for a probe of whether
# sign-off's extraction reads fill that stands in the database: on VSS (FILL_NET=VSS), or on a
# special net of its own that nothing else touches, as the fill floats on silicon (any other name)

source $::env(FLOW_LIB)/kit.tcl
set_thread_count $::env(THREADS)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$::env(FILL_NET) eq "VSS"} {
    set net [$block findNet VSS]
    if {$net eq "NULL" || ![$net isSpecial]} {
        error "no special net VSS in $::env(EXTRACT_DEF)"
    }
} else {
    if {[$block findNet $::env(FILL_NET)] ne "NULL"} {
        error "$::env(EXTRACT_DEF) already has a net $::env(FILL_NET)"
    }
    set net [odb::dbNet_create $block $::env(FILL_NET)]
    $net setSpecial
    $net setSigType SIGNAL
}
set wire [odb::dbSWire_create $net ROUTED]
set boxes [open $::env(FILL_BOXES)]
set number 0
while {[gets $boxes line] >= 0} {
    incr number
    if {[scan $line "%s %d %d %d %d %s" name x1 y1 x2 y2 extra] != 5} {
        error "$::env(FILL_BOXES):$number: not a layer and four coordinates: '$line'"
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        error "$::env(FILL_BOXES):$number: $name is no routing layer"
    }
    odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 STRIPE
}
close $boxes
if {$number == 0} {
    error "no fill box in $::env(FILL_BOXES)"
}
puts "fill boxes added to $::env(FILL_NET): $number"
write_def $::env(FILL_DEF_OUT)
