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

# LANE INPUTS
# Every lane data, frame and sync pin feeds its partition pin, straight above it, through one input
# buffer of the same cell beside the pin. The buffer and both of its nets are held from here on, so that
# every bit of a lane keeps the same path. Repairs left free sized some of these buffers up and put hold
# buffers on most port nets of a lane but not on all, some of them over 30 um from the pin, which spread
# lane 1's pin-to-flop delays over 0.201 ns at the slow corner.
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set lane_input_master [[ord::get_db] findMaster sg13g2_buf_4]
set lane_inputs 0
foreach bterm [$block getBTerms] {
  if {![regexp {^lane[0-3]_(data\[[0-9]+\]|frame|sync)$} [$bterm getName]]} continue
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![regexp {^sg13g2_buf_[0-9]+$} [[$buffer getMaster] getName]]} {
    error "lane inputs: [$bterm getName] feeds [llength $loads] pins, not one input buffer"
  }
  set box [$bterm getBBox]
  $buffer swapMaster $lane_input_master
  $buffer setLocation [expr {round(([$box xMin] + [$box xMax]) / 2.0 - [$lane_input_master getWidth] / 2.0)}] \
    [expr {[$box yMax] + round(2.0 * $um)}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  [[$buffer findITerm X] getNet] setDoNotTouch 1
  incr lane_inputs
}
puts "lane inputs: $lane_inputs input buffers of [$lane_input_master getName] at their pins, held"

# SETUP REPAIR
# Hold waits for the clock tree, where the real insertion delays are known.
repair_timing -setup -skip_pin_swap

# PORT BUFFERS
# Lane inputs have their own buffers above, and clocks, resets and test controls have their own trees. Every other input is buffered at its pin: a repair buffer next to scan_in[51] at this stage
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
