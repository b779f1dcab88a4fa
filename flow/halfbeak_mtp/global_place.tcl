# halfbeak_mtp global placement of the top's own cells, held to their parts of the spine

source [file join [file dirname [info script]] setup.tcl]

load_top_stage 2_2_power_grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc micron {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# landmarks: spine between the sector rows, channel between the columns
set spine_bottom [[sector_box u_sector0] yMax]
set spine_top [[sector_box u_sector2] yMin]
set channel_west [[sector_box u_sector0] xMax]
set channel_east [[sector_box u_sector1] xMin]
set keepout_west [$core xMax]
set keepout_east [$core xMin]
foreach blockage [$block getBlockages] {
    set keepout_west [expr {min($keepout_west, [[$blockage getBBox] xMin])}]
    set keepout_east [expr {max($keepout_east, [[$blockage getBBox] xMax])}]
}

# Each group of the top's logic is held to its part of the spine. Its
# registers are found by the instance names that synthesis keeps from the RTL
# hierarchy, read without the escapes that the database keeps before brackets.
# The logic in their fan-in, which synthesis leaves unnamed, joins them, so
# that no cone is split by a region edge.
proc hold_to_region {name patterns boxes} {
    set block [ord::get_db_block]
    set members {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach pattern $patterns {
            if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
                dict set members [$inst getName] $inst
                break
            }
        }
    }
    set registers [dict size $members]
    set front [dict values $members]
    for {set level 0} {$level < 12 && [llength $front]} {incr level} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
                if {[$net getSigType] ne "SIGNAL"} continue
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} continue
                set source [$driver getInst]
                set master [$source getMaster]
                if {[$master isBlock] || [$master isSequential] || [$source getGroup] ne "NULL"} continue
                if {[dict exists $members [$source getName]]} continue
                dict set members [$source getName] $source
                lappend next $source
            }
        }
        set front $next
    }
    puts "region $name: $registers named cells, [dict size $members] with their logic"
    if {![dict size $members]} {
        return
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    dict for {inst_name inst} $members {
        $group addInst $inst
    }
}

# link capture, window table and the lanes of the west sectors at the west end
hold_to_region link_side [list u_link_capture.* u_window_table.* {g_lane\[0\].*} {g_lane\[2\].*}] \
    [list [list [$core xMin] $spine_bottom $keepout_west $spine_top]]

# The lanes of the east sectors are forwarded past the keep-out to their pins,
# sector 1 in the south of the spine and sector 3 in the north, with the
# register block between them where the centre channel meets the spine.
set forward_east [expr {$channel_east + [micron 250]}]
set lane_band [micron 240]
hold_to_region forward_south [list {g_lane\[1\].*}] \
    [list [list $keepout_east $spine_bottom $forward_east [expr {$spine_bottom + $lane_band}]]]
hold_to_region forward_north [list {g_lane\[3\].*}] \
    [list [list $keepout_east [expr {$spine_top - $lane_band}] $forward_east $spine_top]]
hold_to_region register_block {u_reg_port.* u_reg_core.* u_core_reset.* u_register_reset.*} \
    [list [list $keepout_east [expr {$spine_bottom + $lane_band}] $forward_east [expr {$spine_top - $lane_band}]]]

# sorter and output registers at the east end
hold_to_region rank_side {u_sort4.* u_sorter.* u_output.*} \
    [list [list [expr {[$core xMax] - [micron 800]}] $spine_bottom [$core xMax] $spine_top]]

# first placement, for the scan order
global_placement -density 0.6 -random_seed 1

save_stage 3_1_global_place
