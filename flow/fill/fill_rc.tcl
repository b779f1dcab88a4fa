# Parasitics of a routed level with its metal fill, extracted as flow/eco/extract.tcl extracts the
# layout without it

source $::env(FLOW_LIB)/kit.tcl
set_thread_count $::env(THREADS)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Fill as grounded special wiring
# The fill floats on silicon. Tied to VSS it loads each neighbouring net with its full coupling, the
# most that floating fill can add, so setup, slew and power come out pessimistic.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ground [$block findNet VSS]
if {$ground eq "NULL" || ![$ground isSpecial]} {
    error "no special net VSS in $::env(EXTRACT_DEF)"
}
set wire [odb::dbSWire_create $ground ROUTED]
set die [$block getDieArea]
set boxes [open $::env(FILL_BOXES)]
set counts {}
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
    if {$x1 >= $x2 || $y1 >= $y2 || $x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
        error "$::env(FILL_BOXES):$number: box $x1 $y1 $x2 $y2 is empty or outside the die"
    }
    odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 STRIPE
    dict incr counts $name
}
close $boxes
if {$number == 0} {
    error "no fill box in $::env(FILL_BOXES)"
}
dict for {name count} $counts {
    puts "fill on $name: $count boxes"
}
puts "fill boxes added to VSS: $number"

extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
