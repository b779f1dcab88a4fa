# mtp_sector, functional mode (BIST included)

# Core clock
create_clock -name clk -period 8.316 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Clock-path slew
# The limit follows the corner whose Liberty is loaded. Sign-off times one corner a session, and the
# layout flow loads slow and fast together, so it takes the slow limit. The limits are derived in
# the document Implementation, section Clocks.
if {[llength [get_libs -quiet sg13g2_stdcell_slow_1p08V_125C]]} {
    set clock_slew_limit 0.225
} elseif {[llength [get_libs -quiet sg13g2_stdcell_typ_1p20V_25C]]} {
    set clock_slew_limit 0.150
} elseif {[llength [get_libs -quiet sg13g2_stdcell_fast_1p32V_m40C]]} {
    set clock_slew_limit 0.105
} else {
    error "no standard-cell Liberty of the slow, typical or fast corner is loaded"
}
set_max_transition -clock_path $clock_slew_limit [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test pins held off
# Scan and the reset bypass are unused in functional mode, and the shift mode has its own file.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is low in functional mode, so the flops' scan inputs never capture. The layout flow
# sets ::scan_enable_free to leave it switching, so that scan_en gets a buffer tree and the shift
# paths get hold repair at the core clock.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# Neighbours at the boundary
# Timing views for the top are written without the driver, which the model would count into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets
# Every port is registered on both sides of the boundary, so the period is split about evenly: the top
# gets 4.0 ns for its register and the spine wire, and the sector keeps the rest for its pin register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [get_ports {rst_n trip_* cfg_req cfg_write cfg_addr* cfg_wdata* scan_en scan_in*}]
set data_outputs [all_outputs]

set_input_delay {*}$outside -max 4.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs

set_output_delay {*}$outside -max 4.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs
