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
proc hold_to_region {name patterns boxes {fanout_patterns {}} {fanout_depth 12}} {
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
    # Read logic behind the registers of fanout_patterns joins the region too,
    # up to the next registers, which then take only its result.
    set front {}
    dict for {inst_name inst} $members {
        foreach pattern $fanout_patterns {
            if {[string match $pattern [string map {\\ {}} $inst_name]]} {
                lappend front $inst
                break
            }
        }
    }
    for {set level 0} {$level < $fanout_depth && [llength $front]} {incr level} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
                if {[$net getSigType] ne "SIGNAL"} continue
                foreach load [$net getITerms] {
                    set sink [$load getInst]
                    set master [$sink getMaster]
                    if {![$load isInputSignal] || [$master isBlock] || [$master isSequential]} continue
                    if {[$sink getGroup] ne "NULL" || [dict exists $members [$sink getName]]} continue
                    dict set members [$sink getName] $sink
                    lappend next $sink
                }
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

# The register block sits where the centre channel meets the spine, between
# the lanes of sectors 1 and 3. It takes the scan bypass behind each reset
# synchronizer (three cells deep), which the first region to reach it from
# its loads would otherwise take. Left in the link side, it drew both resets
# across the keep-out and back, through chains of some 30 buffers.
set forward_east [expr {$channel_east + [micron 250]}]
set lane_band [micron 240]
hold_to_region register_block {u_reg_port.* u_core_reset.* u_register_reset.*} \
    [list [list $keepout_east [expr {$spine_bottom + $lane_band}] $forward_east [expr {$spine_top - $lane_band}]]] \
    {u_core_reset.* u_register_reset.*} 3

# link capture, window table and the lanes of the west sectors at the west end
# The table's read multiplexers of all four lanes and of the register port
# stay beside its words. Left to the regions east of the keep-out, they drew
# every table bit across it, and global routing overflowed at its edges. The
# core side of the register port reads and writes the table, so it stays
# there too, and only its handshake crosses to the register block. The read
# stage of the east lanes stays here as well, so that the wires past the
# keep-out run from register to register and have a whole cycle.
hold_to_region link_side [list u_link_capture.* u_window_table.* {g_lane\[0\].*} {g_lane\[2\].*} u_reg_core.* \
    {g_lane\[[13]\].u_lane.read_*}] \
    [list [list [$core xMin] $spine_bottom $keepout_west $spine_top]] [list u_window_table.*]

# The lanes of the east sectors are forwarded past the keep-out to their pins,
# sector 1 in the south of the spine and sector 3 in the north.
hold_to_region forward_south [list {g_lane\[1\].*}] \
    [list [list $keepout_east $spine_bottom $forward_east [expr {$spine_bottom + $lane_band}]]]
hold_to_region forward_north [list {g_lane\[3\].*}] \
    [list [list $keepout_east [expr {$spine_top - $lane_band}] $forward_east $spine_top]]

# sorter and output registers at the east end
hold_to_region rank_side {u_sort4.* u_sorter.* u_output.*} \
    [list [list [expr {[$core xMax] - [micron 800]}] $spine_bottom [$core xMax] $spine_top]]

# Cells that no region took, such as the buffers of synthesis on the table's
# select lines and the decoders behind multiplexers that a region took first,
# join the region that holds most of the cells they connect to. Left free,
# the placer drew about 400 of them east of the keep-out, and each pulled its
# net across and back.
proc join_loose_cells {} {
    set block [ord::get_db_block]
    for {set pass 0} {$pass < 4} {incr pass} {
        set joined 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
            set votes {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set group [[$other getInst] getGroup]
                    if {$group ne "NULL"} {
                        dict incr votes [$group getName]
                    }
                }
            }
            if {![dict size $votes]} continue
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            [$block findGroup $best] addInst $inst
            incr joined
        }
        puts "loose cells joined in pass $pass: $joined"
        if {!$joined} break
    }
}
join_loose_cells

# first placement, for the scan order
global_placement -density 0.6 -random_seed 1

save_stage 3_1_global_place
