# halfbeak_mtp, functional mode (BIST included)

# core clock
create_clock -name clk -period 8.316 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register clock
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan is idle in this mode, so the scan flops take functional data and every
# clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# neighbouring blocks
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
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
# reset synchronizer. One core period bounds the wire, so a reset edge reaches
# the synchronizer within a cycle, well inside the minimum reset lengths.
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

# The tester holds scan_in still and ignores scan_out outside shift mode.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
