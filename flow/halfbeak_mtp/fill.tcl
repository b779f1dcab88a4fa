# halfbeak_mtp filler cells ahead of detailed routing

set ::timing_corners {slow fast}
set ::scan_enable_free 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_top_stage 5_1_grt

# Detailed routing starts only from a global route with almost no overflow. A
# few tracks can stay at the sectors' pin edges, which the detailed router
# reaches from the pins, so up to 100 tracks are taken.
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
if {$overflow > 100} {
    error "global route left $overflow tracks of overflow, see $congestion"
}

place_fillers

save_stage 5_2_fill
