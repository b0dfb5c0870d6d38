# emip_top, scan shift mode

# Clock
# test_mode selects clk_core for the register port domain too, so shift runs on one clock.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Shift holds test_mode and scan_en high. The reset synchronizers are bypassed and the
# clock gates are forced open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Resets during shift
# The tester holds both resets inactive (high) for the whole of shift, as the integration
# notes require, so no reset edge is timed against the shift clock.
set_case_analysis 1 [get_ports {rst_core_n rst_reg_n}]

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

# Every port
# The tester drives and strobes every port at half the shift period, resets included.
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$core_edge -max 20.0 $data_inputs
set_input_delay {*}$core_edge -min 0.0 $data_inputs
set_output_delay {*}$core_edge -max 20.0 [all_outputs]
set_output_delay {*}$core_edge -min 0.0 [all_outputs]
