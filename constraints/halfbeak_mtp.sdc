# halfbeak_mtp, functional mode (BIST included)

# core clock
create_clock -name clk -period 8.316 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register clock
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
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

# Scan is idle in this mode, so the scan flops take functional data and every
# clock gate follows its own enable. The layout flow sets ::scan_enable_free to
# leave scan_en switching, so that it gets a buffer tree and the shift paths
# get hold repair on the core clock.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# neighbouring blocks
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

# station links
set link_ports [get_ports link_*]
set_input_delay {*}$core_clock -max 3.7 $link_ports
set_input_delay {*}$core_clock -min 0.0 $link_ports

# candidate words
set candidate_ports [get_ports cand_*]
set_output_delay {*}$core_clock -max 3.3 $candidate_ports
set_output_delay {*}$core_clock -min 0.0 $candidate_ports

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_clock -max 25.0 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 25.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# The reset pins are asynchronous and only feed the first stage of their own
# reset synchronizer. Each is tied to its domain's clock so that the endpoint
# counts as constrained, and one core period bounds the wire, so a reset edge
# reaches the synchronizer within a cycle, well inside the minimum reset lengths.
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$register_clock 0.0 [get_ports reg_rst_n]
set_max_delay 8.316 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# No hold check is meaningful on an asynchronous reset edge.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# The register crossing is a four-phase handshake whose holding registers stay
# still for at least two cycles of the capturing clock before they are taken.
# One core period bounds both directions, below the synchronizer latency.
set_max_delay 8.316 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 8.316 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold between the two clocks has no meaning, since they have no phase relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# scan ports, half the period of their chain's clock each side
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_clock -max 4.158 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 4.158 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$register_clock -max 25.0 [get_ports {scan_in[16]}]
set_input_delay {*}$register_clock -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$register_clock -max 25.0 [get_ports {scan_out[16]}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {scan_out[16]}]
