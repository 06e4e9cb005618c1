source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# LANE CLOCKS
foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_clk -period 8.0 [get_ports lane${lane}_clk]
  set_clock_uncertainty -setup 0.25 [get_clocks lane${lane}_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks lane${lane}_clk]
}

# TEST CONTROLS
# The test muxes at every clock root select the functional clock, so scan_clk
# reaches no register in this mode.
set_case_analysis 0 [get_ports test_mode]

# Shift enable is low in functional operation, so the scan flops take D. The
# layout flow leaves it free so that the shift paths also get hold repair.
if {![info exists ::env(TOP_SCAN_FREE)] || !$::env(TOP_SCAN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
}

# The scan clock is held low by the tester outside test mode.
set_case_analysis 0 [get_ports scan_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# LANE INPUTS
# Each lane is timed against its own clock pin. The window is the 1.0 ns eye
# at the pins less the 0.15 ns capture margin on each side.
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports [list lane${lane}_data[*] lane${lane}_frame lane${lane}_sync]]
  set_input_delay -clock lane${lane}_clk -max 7.15 $lane_inputs
  set_input_delay -clock lane${lane}_clk -min 0.85 $lane_inputs
}

# COMMAND AND RECORD STREAMS
set core_arrival [at_mean_arrival core_clk]
set stream_inputs [get_ports {cmd_valid cmd_data[*] rec_ready}]
set stream_outputs [get_ports {cmd_ready rec_valid rec_data[*]}]
set_input_delay {*}$core_arrival -max 3.0 $stream_inputs
set_input_delay {*}$core_arrival -min 0.0 $stream_inputs
set_output_delay {*}$core_arrival -max 3.4 $stream_outputs
set_output_delay {*}$core_arrival -min 0.0 $stream_outputs

# RESETS
# Every reset input is asynchronous to all clocks. The core reset enters its
# synchronizer and each lane reset goes straight to its partition, so only a
# bound on the wire and buffer delay is kept, and hold is not checked. The
# input delays only name each reset's own clock.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
foreach lane {0 1 2 3} {
  set_input_delay -clock lane${lane}_clk 0.0 [get_ports lane${lane}_rst_n]
}
set reset_inputs [get_ports {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n}]
set_max_delay 7.5 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CROSSINGS
# At this level a core clock path ends on a lane clock only at a partition's
# core reset, which also flushes the lane side of its lane FIFO through a
# synchronizer. It is bounded like every crossing.
set lane_clocks [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_clocks
set_false_path -hold -from [get_clocks core_clk] -to $lane_clocks

# SCAN PORTS
# With the enable low the chains are idle, and the scan ports are timed with
# the stream budgets so that every chain end keeps a check. Chain 0 of each
# partition runs in its lane domain, so its two ports are timed against that
# lane's clock.
set core_chain_ports {}
set chain_bits [llength [get_ports {scan_in[*]}]]
for {set bit 0} {$bit < $chain_bits} {incr bit} {
  if {$bit < 40 && $bit % 10 == 0} {
    set lane [expr {$bit / 10}]
    set chain_in [get_ports "scan_in\[$bit\]"]
    set chain_out [get_ports "scan_out\[$bit\]"]
    set_input_delay -clock lane${lane}_clk -max 3.0 $chain_in
    set_input_delay -clock lane${lane}_clk -min 0.0 $chain_in
    set_output_delay -clock lane${lane}_clk -max 3.4 $chain_out
    set_output_delay -clock lane${lane}_clk -min 0.0 $chain_out
  } else {
    lappend core_chain_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
}
set core_scan_inputs [get_ports -quiet [lsearch -all -inline $core_chain_ports scan_in*]]
set core_scan_outputs [get_ports -quiet [lsearch -all -inline $core_chain_ports scan_out*]]
set_input_delay {*}$core_arrival -max 3.0 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_scan_inputs
set_output_delay {*}$core_arrival -max 3.4 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_scan_outputs
