# Pin order of a level: every signal port with its edge, layer and position, in order along each edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set rows {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distances [list \
                west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
            set edge west
            set nearest [dict get $distances west]
            foreach {side distance} $distances {
                if {$distance < $nearest} {
                    set edge $side
                    set nearest $distance
                }
            }
            # position along the edge: west to east on north and south, south to north on west and east
            set along [expr {$edge in {north south} ? $x : $y}]
            lappend rows [list $edge $along [$term getName] [$term getIoType] [[$box getTechLayer] getName] $x $y]
        }
    }
}

set out [open $::env(PIN_ORDER) w]
puts $out [format "# %-6s %5s  %-24s %-7s %-10s %10s %10s" edge order port direction layer x_um y_um]
foreach edge {north east south west} {
    set order 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row side along name direction layer x y
        puts $out [format "  %-6s %5d  %-24s %-7s %-10s %10.3f %10.3f" $edge $order $name \
            [string tolower $direction] $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr order
    }
}
close $out
