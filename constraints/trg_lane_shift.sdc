source /opt/signoff/sdc.tcl

# SCAN CLOCK
# The test muxes put scan_clk on both roots, so it is created on both clock ports.
create_clock -name scan_clk -period 50.0 [get_ports {core_clk lane_clk}]
set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# CLOCK PIN WINDOW
# In test mode the top delays the scan clock ahead of each lane mux, so that lane_clk trails core_clk. What
# the top delivers lies in a window of lane pin lead, measured at each corner with derates; lane_clk then
# arrives between 0 and -least_lead after core_clk. The window is carried as clock uncertainty on the clock
# pins of the lane FIFO's crossing flops, so that hold repair pads them: a core-to-lane crossing is captured
# up to -least_lead late, which the hold check of the lane receivers must cover, and a lane-to-core crossing
# is launched up to -least_lead late, which the setup check of the core receivers must cover. The other two
# checks keep the window's late end of zero, so they keep the clock's own uncertainty. A pin's uncertainty
# replaces the clock's for both checks, so each set of pins is given both. The uncertainty holds for every
# path into those pins, the scan inputs included. The early end is wide, because the top's buffer chain is sized on
# placement estimates, which its routed wires exceed by up to 0.45 ns at the slow corner. A session without
# a corner role takes the slow corner's window.
set clock_windows {slow {-2.5 0.0} typical {-1.8 0.0} fast {-1.2 0.0}}
set clock_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set clock_role $::env(SIGNOFF_ROLE)
}
lassign [dict get $clock_windows $clock_role] least_lead most_lead
set lane_receivers [get_pins -of_objects [get_cells {u_lane_fifo.g_pointer_sync*.u_read_sync.u_stage1 u_lane_fifo.u_acknowledge_sync.u_stage1}] -filter "is_register_clock"]
set core_receivers [get_pins -of_objects [get_cells {u_lane_fifo.read_word* u_lane_fifo.g_pointer_sync*.u_write_sync.u_stage1 u_lane_fifo.u_overflow_sync.u_stage1}] -filter "is_register_clock"]
set_clock_uncertainty -setup 1.5 $lane_receivers
set_clock_uncertainty -hold [expr {0.05 - $least_lead}] $lane_receivers
set_clock_uncertainty -setup [expr {1.5 - $least_lead}] $core_receivers
set_clock_uncertainty -hold 0.05 $core_receivers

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
