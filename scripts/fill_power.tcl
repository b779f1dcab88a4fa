# Power of one level at the typical corner with the activity of sign-off's workload run

source $::env(FLOW_LIB)/kit.tcl
set_thread_count $::env(THREADS)
set level $::env(POWER_LEVEL)
set spef $::env(POWER_SPEF)
set activity $::env(POWER_ACTIVITY)
if {[llength $::env(POWER_LIBS)] == 0} {
    error "no Liberty of the macros given"
}
foreach file [concat $::env(POWER_LIBS) $::env(POWER_LEFS) [list $::env(POWER_DEF) $::env(POWER_PORTS) $spef $activity]] {
    if {![file readable $file]} {
        error "$file does not exist"
    }
}

# Layout and its parasitics, with the standard cells' Liberty of the kit and the macros' Liberty of
# sign-off's power step
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
read_liberty [lindex [dict get $corner_libs typ] 0]
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_def $::env(POWER_DEF)
read_spef $spef

# Port loads and driving cells as sign-off's power step wrote them. The top's own constraints also
# load its inputs, which sign-off leaves out of the power.
read_sdc $::env(POWER_PORTS)

# Sign-off's activity file keeps its figures in the namespace ::so
namespace eval ::so {}
source $activity
set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
    if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
        continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
        incr annotated
    }
}
if {$pins == 0 || $annotated < 0.95 * $pins} {
    error "$activity sets the activity of $annotated of $pins connected pins"
}

# Sum by instance; a hardened block's Liberty has no power, so its instances are counted apart
set totals {0.0 0.0 0.0 0.0}
set blocks {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[get_property $inst liberty_cell] eq ""} {
        error "instance [get_full_name $inst] of $cell has no Liberty"
    }
    if {[lsearch -exact $::env(POWER_BLOCKS) $cell] >= 0} {
        dict incr blocks $cell
        continue
    }
    set totals [lmap sum $totals value [sta::instance_power $inst [sta::cmd_scene]] { expr {$sum + $value} }]
}
lassign $totals internal switching leakage total

set out [open $::env(POWER_REPORT) w]
puts $out "$level power at the typical corner"
puts $out "parasitics $spef"
puts $out "activity $activity"
puts $out "pins with activity: $annotated of $pins"
puts $out [format "internal power: %.4f mW" [expr {$internal * 1e3}]]
puts $out [format "switching power: %.4f mW" [expr {$switching * 1e3}]]
puts $out [format "leakage power: %.4f mW" [expr {$leakage * 1e3}]]
puts $out [format "own power: %.4f mW" [expr {$total * 1e3}]]
foreach block $::env(POWER_BLOCKS) {
    puts $out "instances of $block: [expr {[dict exists $blocks $block] ? [dict get $blocks $block] : 0}]"
}
close $out
