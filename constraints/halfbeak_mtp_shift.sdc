# halfbeak_mtp, scan shift mode

# tester clocks
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# clock-path slew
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
set_max_transition -clock_path $clock_slew_limit [get_clocks {clk reg_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift holds scan_en and scan_mode high, so every flop takes its scan input,
# every clock gate is open and the internal resets follow the reset pins.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# tester drive and load
# The top's own timing views are written without the driver, which the model would count into
# every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# scan chains, sixteen on clk and chain 16 on reg_clk, half the period each side
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_clock -max 20.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 20.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$register_clock -max 20.0 [get_ports {scan_in[16]}]
set_input_delay {*}$register_clock -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$register_clock -max 20.0 [get_ports {scan_out[16]}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {scan_out[16]}]

# The tester changes the resets only while the clocks are still, and the
# internal resets follow the pins in this mode, so they are timed as inputs.
set_input_delay {*}$core_clock -max 20.0 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
set_input_delay {*}$register_clock -max 20.0 [get_ports reg_rst_n]
set_input_delay {*}$register_clock -min 0.0 [get_ports reg_rst_n]

# functional ports, half the shift period on each side
set link_ports [get_ports link_*]
set_input_delay {*}$core_clock -max 20.0 $link_ports
set_input_delay {*}$core_clock -min 0.0 $link_ports
set candidate_ports [get_ports cand_*]
set_output_delay {*}$core_clock -max 20.0 $candidate_ports
set_output_delay {*}$core_clock -min 0.0 $candidate_ports
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_clock -max 25.0 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 25.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# The reset synchronizers pass their pins straight through in this mode, so
# rst_n also reaches the register side's synchronizer of the core reset, and
# reg_rst_n the core side's synchronizer of the register reset. Such a path
# starts at the tester's 20 ns input delay on the other clock, and the pin
# bound below, which wins over the clock bound after it, gives it that delay
# and one core period more.
set_max_delay [expr {20.0 + 8.316}] -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks reg_clk]
set_max_delay [expr {20.0 + 8.316}] -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_clocks clk]
# A reset pin has no phase relation to the other clock, so no hold check.
set_false_path -hold -from [get_ports rst_n] -to [get_clocks reg_clk]
set_false_path -hold -from [get_ports reg_rst_n] -to [get_clocks clk]

# No chain crosses between the two clocks, and the functional crossing keeps
# the bound of functional mode.
set_max_delay 8.316 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 8.316 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold between the two clocks is not checked, as in functional mode.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
