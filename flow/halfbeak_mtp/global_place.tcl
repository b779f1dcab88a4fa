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

# Each group of the top's logic is held to its part of the spine. Cells are
# found by the instance names that synthesis keeps from the RTL hierarchy.
proc hold_to_region {name patterns boxes} {
    set block [ord::get_db_block]
    set members {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend members $inst
                break
            }
        }
    }
    puts "region $name: [llength $members] cells"
    if {![llength $members]} {
        return
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
}

# link capture and window table at the west end
hold_to_region link_side {u_link_capture* u_window_table*} \
    [list [list [$core xMin] $spine_bottom $keepout_west $spine_top]]

# Lanes for the east sectors are forwarded next to their pins, sector 1 in the
# south of the spine and sector 3 in the north, with the register block between.
set forward_east [expr {$channel_east + [micron 250]}]
set lane_band [micron 240]
hold_to_region forward {u_forward*} [list \
    [list $keepout_east $spine_bottom $forward_east [expr {$spine_bottom + $lane_band}]] \
    [list $keepout_east [expr {$spine_top - $lane_band}] $forward_east $spine_top]]
hold_to_region register_block {u_register*} \
    [list [list $keepout_east [expr {$spine_bottom + $lane_band}] $forward_east [expr {$spine_top - $lane_band}]]]

# sorter and output registers at the east end
hold_to_region rank_side {u_sort* u_rank* u_output*} \
    [list [list [expr {[$core xMax] - [micron 800]}] $spine_bottom [$core xMax] $spine_top]]

# first placement, for the scan order
global_placement -density 0.6 -random_seed 1

save_stage 3_1_global_place
