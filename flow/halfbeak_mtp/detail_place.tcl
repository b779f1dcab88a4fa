# halfbeak_mtp placement with the chains in place

source [file join [file dirname [info script]] setup.tcl]

load_top_stage 3_2_scan_stitch

global_placement -timing_driven -incremental -density 0.6 -random_seed 1 -keep_resize_below_overflow 0

# The regions have done their work once the logic stands in its part of the
# spine, and they come out now. The legalizer keeps every cell that no region
# holds out of all of them, so repair buffers, tree buffers and diodes of the
# west logic went east of the keep-out and drew their nets across it.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
# A buffer at every switching port, so that each pin sees one cell
buffer_ports -inputs -outputs

# The south pins reach the spine through the centre channel, which has no rows, so
# the wire from each input pin to its buffer climbs some 900 um on top metal. A
# buffer with four times the smallest one's gate area keeps that wire within the
# antenna ratio, where a diode beside the buffer found no room.
set south_edge [[[ord::get_db_block] getDieArea] yMin]
set strong_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getIoType] ne "INPUT" || [[$term getBBox] yMin] != $south_edge} continue
    foreach iterm [[$term getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            $inst swapMaster $strong_master
        }
    }
}

# The kit's own slew limit lets the reset spread over the spine on single
# drive buffers, so repair works to a tighter one here.
set_max_transition 0.6 [current_design]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

save_stage 3_3_place
report_stage 3_3_place
report_cell_usage > [stage_path 3_3_place cells.rpt]
