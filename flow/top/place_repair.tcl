# SLOW CORNER
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_5_place_dp.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
puts [format "before repair: worst slack %.3f ns, tns %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_checks -path_delay max -format end -group_path_count 3

# SETUP REPAIR
# Hold waits for the clock tree, where the real insertion delays are known.
repair_timing -setup -skip_pin_swap

# PORT BUFFERS
# Lane inputs keep the capture cluster's own placement, and clocks, resets and test controls have their
# own trees. Every other input is buffered at its pin: a repair buffer next to scan_in[51] at this stage
# had moved away by the end, and its view missed flat timing by 40 ps.
set ::env(PORT_BUFFER_SKIP) {lane*_clk lane*_rst_n lane*_data* lane*_frame lane*_sync core_clk core_rst_n scan_clk scan_en test_mode}
set ::env(PORT_BUFFER_CELL) sg13g2_buf_4
set ::env(PORT_BUFFER_REACH) 0.0
source [file dirname [info script]]/../port_buffers.tcl

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts [format "after repair: worst slack %.3f ns, tns %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_checks -path_delay max -format end -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/3_6_place_repair.odb
