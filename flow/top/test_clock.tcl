source [file dirname [info script]]/corners.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

# SHIFT MODE
set ::clock_tree_built 1
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/corner_rc.tcl

# Early and late rising arrival of scan_clk at a pin, at one corner.
proc scan_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no scan_clk arrival at $pin ($corner)"
  }
  return [list $early $late]
}

# Lead of the lane pin over the core pin: least, middle and most, from the early and late arrivals.
proc lane_lead {lane corner} {
  lassign [scan_arrival u_lane$lane/core_clk $corner] core_early core_late
  lassign [scan_arrival u_lane$lane/lane_clk $corner] lane_early lane_late
  list [expr {$core_early - $lane_late}] \
    [expr {($core_early + $core_late - $lane_early - $lane_late) / 2.0}] \
    [expr {$core_late - $lane_early}]
}

# The partition's shift constraints carry the window that its hold repair covered, for each corner.
set source [open $::env(TOP_LANE_SHIFT_SDC)]
set text [read $source]
close $source
if {![regexp -line {^set clock_windows \{(.*)\}$} $text -> windows]} {
  error "no clock_windows line in $::env(TOP_LANE_SHIFT_SDC)"
}

# Share of the half window, from its middle, that the worse end of the lead takes at the worse corner.
# Up to 1.0 the lead lies inside the partition's window.
proc window_share {lane} {
  set worst 0.0
  foreach corner {slow fast} {
    lassign [lane_lead $lane $corner] least middle most
    lassign [dict get $::windows $corner] allowed_least allowed_most
    set center [expr {($allowed_least + $allowed_most) / 2.0}]
    set half [expr {($allowed_most - $allowed_least) / 2.0}]
    set worst [expr {max($worst, ($most - $center) / $half, ($center - $least) / $half)}]
  }
  return $worst
}

# TEST CLOCK DELAY
# In test mode a lane mux passes scan_clk straight to its partition's lane_clk pin, while the core_clk pin
# sees it at the end of the core tree. Delay cells ahead of the mux's test input bring the two together. A
# cell is added while it shrinks the larger of the two corners' leads, so the chain suits both corners.
# The functional input of the mux is not touched. The cells are kept from later repairs.
set cell $::env(TOP_TEST_CLOCK_CELL)
set report {}
estimate_parasitics -placement
foreach lane {0 1 2 3} {
  set mux [$block findInst u_lane${lane}_clock_mux.u_mux]
  set test_input [$mux findITerm A1]
  lassign [$mux getLocation] mux_x mux_y
  set location [list [expr {$mux_x / $um}] [expr {$mux_y / $um + 3.78}]]
  set count 0
  set worst [window_share $lane]
  while {$count < 40} {
    set added [insert_buffer -buffer_cell $cell -load_pins [list u_lane${lane}_clock_mux.u_mux/A1] \
      -buffer_name lane${lane}_test_clock_delay$count -net_name lane${lane}_test_clock_delayed$count -location $location]
    estimate_parasitics -placement
    set trial [window_share $lane]
    if {$trial >= $worst} {
      set name [$added getName]
      if {$name eq ""} {
        error "no name for the trial delay cell of lane $lane"
      }
      remove_buffers $name
      estimate_parasitics -placement
      break
    }
    set worst $trial
    incr count
  }
  foreach corner {slow fast} {
    lassign [lane_lead $lane $corner] least middle most
    lappend report [format "lane %d %s: %d delay cells, lane pin leads core pin by %.3f to %.3f ns (middle %.3f), window %s ns" \
      $lane $corner $count $least $most $middle [dict get $windows $corner]]
  }
}
set_dont_touch [get_cells lane*_test_clock_delay*]
detailed_placement
check_placement -verbose

set out [open $::env(TOP_BUILD)/cts/test_clock.txt w]
puts $out [join $report "\n"]
close $out
puts [join $report "\n"]
write_db $::env(RESULTS_DIR)/4_2_test_clock.odb
