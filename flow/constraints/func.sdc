# emip_top, functional mode

# Clocks
create_clock -name clk_core -period 7.30 [get_ports clk_core]
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Functional mode runs with test_mode and scan_en low, so the register port is clocked
# by clk_reg through emip_clock_mux and every clock gate follows its own enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set reg_edge [at_mean_arrival clk_reg]

# Samples and sequencer gates
set sample_ports [get_ports {smp_data[*] smp_clip[*] smp_valid}]
set_input_delay {*}$core_edge -max 2.6 $sample_ports
set_input_delay {*}$core_edge -min 0.0 $sample_ports
set gate_ports [get_ports {seq_noise seq_echo}]
set_input_delay {*}$core_edge -max 2.9 $gate_ports
set_input_delay {*}$core_edge -min 0.0 $gate_ports

# Cleaned output
set clean_ports [get_ports {cln_data[*] cln_valid}]
set_output_delay {*}$core_edge -max 3.65 $clean_ports
set_output_delay {*}$core_edge -min 0.0 $clean_ports

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_edge -max 9.0 $register_inputs
set_input_delay {*}$reg_edge -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_edge -max 9.0 $register_outputs
set_output_delay {*}$reg_edge -min 0.0 $register_outputs

# Scan ports
# The chains carry no functional data, and their budget belongs to shift mode. Half the
# clk_core period keeps every path through them checked here too.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -max 3.65 $scan_inputs
set_input_delay {*}$core_edge -min 0.0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -max 3.65 $scan_outputs
set_output_delay {*}$core_edge -min 0.0 $scan_outputs

# Resets
# Both resets are asserted asynchronously and released through a two-flop synchronizer,
# so only the raw input's wire to the synchronizer is bounded and its hold check is dropped.
set_max_delay 3.65 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Register port crossing
# Requests and acknowledges cross by a four-phase handshake through two-flop synchronizers,
# and address, write data and read data are held while the request is high. Each direction
# is bounded to one clk_core period, and hold is not checked between the two clocks.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
