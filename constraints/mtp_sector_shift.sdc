# mtp_sector, scan shift mode

# Shift clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# Shift: every scan flop takes its scan input, and the internal resets follow the reset pin.
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Neighbours at the boundary
# Timing views for the top are written without the driver, which the model would count into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets, half the shift period on each side
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [get_ports {rst_n trip_* cfg_req cfg_write cfg_addr* cfg_wdata* scan_in*}]
set data_outputs [all_outputs]

set_input_delay {*}$outside -max 20.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs

set_output_delay {*}$outside -max 20.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs
