source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_report.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/corner_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# CLOCK ROOTS
# Only the core clock gets a tree, from its test mux. Each lane clock mux
# drives its partition's lane_clk pin alone over a short wire, and the lane's
# own capture branch inside the partition does the rest.
proc mux_output {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no clock mux $name"
  }
  return [[$inst findITerm X] getNet]
}
set core_root [mux_output u_core_clock_mux.u_mux]
foreach lane {0 1 2 3} {
  set net [mux_output u_lane${lane}_clock_mux.u_mux]
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getName] ne "u_lane$lane"} {
    error "lane $lane clock mux drives [llength $loads] pins, expected u_lane$lane/lane_clk alone"
  }
}

# SCAN CLOCK BUFFER
# The port buffers pass over scan_clk, which is held by case analysis in the
# functional mode, so its buffer is put next to the port here.
set scan_clock_port [$block findBTerm scan_clk]
set port_box [$scan_clock_port getBBox]
set um [expr {double([$block getDbUnitsPerMicron])}]
insert_buffer -net [[$scan_clock_port getNet] getName] -buffer_cell sg13g2_buf_8 \
  -buffer_name scan_clk_buffer -net_name scan_clk_buffered \
  -location [list [expr {[$port_box xMin] / $um}] [expr {[$port_box yMax] / $um + 4.0}]]

set_dont_touch [get_cells scan_clk_buffer*]

# LANE CHAIN OUTPUTS
# Chain 0 of each partition shifts on the lane clock branch, which reaches
# the partition about 1 ns before the core tree's mean arrival that the
# shift budget counts from. Two delay cells before each of these scan_out
# ports hold the data past that arrival at every corner. They are kept
# dont_touch, since the repairs would take them out again.
foreach lane {0 1 2 3} {
  set port [$block findBTerm "scan_out\[[expr {$lane * 10}]\]"]
  set port_box [$port getBBox]
  set location [list [expr {[$port_box xMin] / $um}] [expr {[$port_box yMax] / $um + 4.0}]]
  foreach stage {0 1} {
    insert_buffer -net [[$port getNet] getName] -buffer_cell sg13g2_dlygate4sd3_1 \
      -buffer_name lane${lane}_chain_delay$stage -net_name lane${lane}_chain_delayed$stage -location $location
  }
}
set_dont_touch [get_cells lane*_chain_delay*]

# LANE CHAIN INPUTS
# The partition's timing view asks for scan_in only 0.2 ns after the mean
# arrival, but the first flop of each chain sits late in the partition's own
# tree, so a port buffer alone misses hold there at the fast corner. Two delay
# cells beside each scan_in pin add about 0.3 ns at that corner. Chain 0 shifts
# on the lane clock, which trails the core tree by up to 2 ns in test mode, so
# it gets five. The top's repair cannot see this path through the view, so the
# cells are dont_touch.
foreach lane {0 1 2 3} {
  set partition [$block findInst u_lane$lane]
  set lane_box [$partition getBBox]
  foreach chain {0 1 2 3 4 5 6 7 8 9} {
    set pin [$partition findITerm "scan_in\[$chain\]"]
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $um}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $um}]
    if {[$pin_box yMin] <= [$lane_box yMin]} {
      set y [expr {$y - 4.0}]
    } elseif {[$pin_box yMax] >= [$lane_box yMax]} {
      set y [expr {$y + 4.0}]
    } elseif {[$pin_box xMin] <= [$lane_box xMin]} {
      set x [expr {$x - 4.0}]
    } else {
      set x [expr {$x + 4.0}]
    }
    set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
    if {$chain == 0} {
      set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
    }
    foreach cell $cells stage {0 1 2 3 4} {
      if {$cell eq ""} continue
      insert_buffer -net [[$pin getNet] getName] -buffer_cell $cell \
        -buffer_name lane${lane}_scan_in_delay${chain}_$stage -net_name lane${lane}_scan_in_delayed${chain}_$stage \
        -location [list $x $y]
    }
  }
}
set_dont_touch [get_cells lane*_scan_in_delay*]

# CORE TREE
# The partitions' core_clk pins are balanced with their internal latency from
# the timing views, so the top's registers end up as late as the partitions'
# own. The tree runs from the core clock's test mux through the clock gates.
# Leaves stay within the kit's fanout limit of 8. The lane clock nets are held
# while the tree is built, so that each lane mux still drives its partition's
# lane_clk pin alone.
source [file dirname [info script]]/../clock_gates.tcl
set lane_clock_nets [lmap lane {0 1 2 3} { mux_output u_lane${lane}_clock_mux.u_mux }]
foreach net $lane_clock_nets {
  $net setDoNotTouch 1
}
source $::env(TOP_CTS_HOOK)
foreach net $lane_clock_nets {
  $net setDoNotTouch 0
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement
core_clock_figures "tree" $::env(TOP_BUILD)/cts/clock_tree.txt

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "before repair: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# TIMING REPAIR
# Hold is repaired with a margin, which the kit's SRAM inputs need at the
# fast corner.
repair_timing -setup -skip_pin_swap -setup_margin $::env(TOP_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts [format "after repair: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
core_clock_figures "repaired tree" $::env(TOP_BUILD)/cts/clock_repaired.txt
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/4_1_cts.odb
