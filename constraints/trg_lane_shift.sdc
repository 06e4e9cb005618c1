source /opt/signoff/sdc.tcl

# SCAN CLOCK
# The test muxes put scan_clk on both roots, so it is created on both clock ports.
create_clock -name scan_clk -period 50.0 [get_ports {core_clk lane_clk}]
set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# The raw resets pass the bypass muxes, and every scan flop loads its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.01 [all_outputs]

# SCAN PORTS
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.5 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# OTHER PORTS
# Functional ports keep a loose budget on scan_clk so that every path stays timed in shift.
set other_inputs [get_ports {lane_rst_n lane_data[*] lane_frame lane_sync core_rst_n hit_ready cfg_write cfg_read cfg_addr[*] cfg_wdata[*]}]
set other_outputs [get_ports {hit_valid hit_data[*] hit_time[*] hit_live sum_valid sum_word[*] sum_tick[*] sum_data[*] cfg_rdata[*]}]
set_input_delay {*}$scan_outside -max 10.0 $other_inputs
set_input_delay {*}$scan_outside -min 0.5 $other_inputs
set_output_delay {*}$scan_outside -max 10.0 $other_outputs
set_output_delay {*}$scan_outside -min 0.0 $other_outputs
