# halfbeak_mtp filler cells ahead of detailed routing

set ::timing_corners {slow fast}
set ::scan_enable_free 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_top_stage 5_1_grt

# Detailed routing starts only from a global route with almost no overflow. A few hundred tracks
# stay in the gcells that straddle the north sectors' pin edge, where the obstruction cuts their
# capacity and every wire to those pins passes, and at the keep-out's corners, so up to 1,000
# tracks (about 0.02% of the gcell edges) are taken.
set congestion [stage_path 5_1_grt congestion.rpt]
if {![file exists $congestion]} {
    error "no congestion report from global route: $congestion"
}
set overflow 0
set file [open $congestion]
foreach {match tracks} [regexp -all -inline -- {congestion:(\d+)} [read $file]] {
    incr overflow $tracks
}
close $file
puts "global route overflow: $overflow tracks"
if {$overflow > 1000} {
    error "global route left $overflow tracks of overflow, see $congestion"
}

# Plain fillers only, because the kit's decap cells break rule M1.b beside some cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_stage 5_2_fill
