source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# LANE CLOCK
create_clock -name lane_clk -period 8.0 [get_ports lane_clk]
set_clock_uncertainty -setup 0.25 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk]

# MODE
# test_mode low selects the functional side of the reset bypass muxes.
set_case_analysis 0 [get_ports test_mode]

# scan_en is held low here but left free in the flow, so that the shift paths also get hold repair.
if {![info exists ::env(LANE_SCAN_FREE)] || !$::env(LANE_SCAN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.01 [all_outputs]

# LANE INTERFACE
set lane_inputs [get_ports {lane_data[*] lane_frame lane_sync}]
set_input_delay -clock lane_clk -max 7.15 $lane_inputs
set_input_delay -clock lane_clk -min 0.85 $lane_inputs

# Lane reset is asynchronous and enters the core side through a two-flop synchronizer. Its arrival is taken
# at the lane clock's edge, as at the top, so that the bound below has a start.
set_input_delay -clock lane_clk 0.0 [get_ports lane_rst_n]
set_max_delay 7.5 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]

# CORE INTERFACE
# Both sides of every core port but core_rst_n are registered, so the top and the partition take half the period
# each. The partition has no flop on core_rst_n, which drives the asynchronous clears of the register bank, the hit
# FIFO and the tick counter directly, and its half of the period runs from the pin to those clears.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n hit_ready cfg_write cfg_read cfg_addr[*] cfg_wdata[*]}]
set core_outputs [get_ports {hit_valid hit_data[*] hit_time[*] hit_live sum_valid sum_word[*] sum_tick[*] sum_data[*] cfg_rdata[*]}]
set_input_delay {*}$core_outside -max 3.75 $core_inputs
set_input_delay {*}$core_outside -min 0.2 $core_inputs
set_output_delay {*}$core_outside -max 3.75 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# SCAN PORTS
# Chain 0 holds the lane-domain flops, so its ports are timed on lane_clk and the other nine on core_clk.
set lane_outside [at_mean_arrival lane_clk]
set_input_delay {*}$lane_outside -max 4.0 [get_ports {scan_in[0]}]
set_input_delay {*}$lane_outside -min 0.2 [get_ports {scan_in[0]}]
set_output_delay {*}$lane_outside -max 4.0 [get_ports {scan_out[0]}]
set_output_delay {*}$lane_outside -min 0.0 [get_ports {scan_out[0]}]
set scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max 3.75 $scan_inputs
set_input_delay {*}$core_outside -min 0.2 $scan_inputs
set_output_delay {*}$core_outside -max 3.75 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs
if {[info exists ::env(LANE_SCAN_FREE)] && $::env(LANE_SCAN_FREE)} {
  set_input_delay {*}$core_outside -max 3.75 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0.2 [get_ports scan_en]
}

# CLOCK CROSSINGS
# Lane FIFO Gray pointers, qualified FIFO words and the reset synchronizers cross between the two clocks.
# Each path is bounded to one core period without clock latency, and its hold check is dropped because
# the receiving side only samples it through a synchronizer or after a synchronized pointer.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
