source /opt/signoff/sdc.tcl

# SCAN CLOCK
# The test muxes pass scan_clk to the core root and to every lane root.
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# TEST CONTROLS
# Test mode selects scan_clk at every clock root and the raw reset in
# the synchronizers, for the whole of this mode.
set_case_analysis 1 [get_ports test_mode]

# The chains shift on every scan_clk edge in this mode.
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are held low by the tester while scan_clk runs.
set_case_analysis 0 [get_ports {core_clk lane0_clk lane1_clk lane2_clk lane3_clk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SCAN CHAINS
# The tester's budgets count from the mean arrival of scan_clk at the
# registers, as the functional ports count from that of core_clk.
set scan_arrival [at_mean_arrival scan_clk]
set_input_delay {*}$scan_arrival -max 10.0 [get_ports scan_in[*]]
set_input_delay {*}$scan_arrival -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$scan_arrival -max 10.0 [get_ports scan_out[*]]
set_output_delay {*}$scan_arrival -min 0.0 [get_ports scan_out[*]]

# OTHER PORTS
# The tester holds the functional inputs and strobes the outputs on the scan
# clock with the same budget as the chains. The lane clocks trail the core
# tree in test mode by up to 2 ns, so the tester holds the lane inputs 3 ns
# past the scan clock edge.
set held_inputs [get_ports {cmd_valid cmd_data[*] rec_ready}]
set_input_delay {*}$scan_arrival -max 10.0 $held_inputs
set_input_delay {*}$scan_arrival -min 0.0 $held_inputs
set lane_inputs [get_ports {lane*_data[*] lane*_frame lane*_sync}]
set_input_delay {*}$scan_arrival -max 10.0 $lane_inputs
set_input_delay {*}$scan_arrival -min 3.0 $lane_inputs
set strobed_outputs [get_ports {cmd_ready rec_valid rec_data[*]}]
set_output_delay {*}$scan_arrival -max 10.0 $strobed_outputs
set_output_delay {*}$scan_arrival -min 0.0 $strobed_outputs

# RESETS
# The resets stay asynchronous in shift and reach the flops through the
# synchronizer bypass. The input delay only names the clock.
set reset_inputs [get_ports {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n}]
set_input_delay -clock scan_clk 0.0 $reset_inputs
# Each reset is bounded as an asynchronous input, as in the functional mode.
set_max_delay 7.5 -from $reset_inputs
# An asynchronous reset keeps no hold check.
set_false_path -hold -from $reset_inputs
