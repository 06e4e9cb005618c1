set corner $::env(LANE_CORNER)
set mode $::env(LANE_MODE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# ONE CORNER
set suffix [dict get {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}_[lindex $suffix 0].lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_${corner}_[lindex $suffix 1].lib
}
read_db $::env(LANE_ODB)
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
set ::env(EXTRACT_CORNER) $corner
source [file dirname [info script]]/../extract_corner.tcl

# Early and late arrival of the rising edge at each pin, from the timer's own report.
proc lane_arrivals {pins} {
  set found {}
  foreach pin $pins {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend found [list [get_full_name $pin] $early $late]
    }
  }
  return $found
}

# Each pin counts at the middle of its early and late arrival, as the port budgets do.
proc lane_spread {rows} {
  set middles [lmap row $rows { expr {([lindex $row 1] + [lindex $row 2]) / 2.0} }]
  set first [tcl::mathfunc::min {*}$middles]
  set last [tcl::mathfunc::max {*}$middles]
  list [llength $rows] $first $last [expr {$last - $first}]
}

# SLACK
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set cells [llength [get_cells * -filter "ref_name !~ sg13g2_fill_*"]]
set summary [format "routed %s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f, cells %d without fill" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $cells]
set out $::env(LANE_OUT)/timing_${mode}_$corner.txt
if {$mode eq "shift"} {
  set report [open $out w]
  puts $report $summary
  close $report
  puts $summary
  report_checks -path_delay min -format end -group_path_count 5 >> $out
  report_checks -path_delay min -fields {fanout cap slew} >> $out
  exit
}
set lines [list $summary]

# CLOCK INSERTION AND SKEW
# Register clock pins only, each tree on its own.
set groups {
  core_clk {core_clk *}
  lane_capture {lane_clk u_capture.capture_word*}
  lane_fifo {lane_clk u_lane_fifo.*}
}
foreach {name group} $groups {
  lassign $group clock pattern
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [$pin instance]
    if {![get_property $inst is_macro] && [string match $pattern [get_full_name $inst]]} {
      lappend pins $pin
    }
  }
  lassign [lane_spread [lane_arrivals $pins]] count first last skew
  lappend lines [format "clock %s %s: %d registers, insertion %.3f to %.3f, skew %.3f" $corner $name $count $first $last $skew]
}

# PIN TO FLOP DELAY
# The capture flops' data arrival less the SDC's input delay (0.85 ns early, 7.15 ns late) gives each bit's
# delay from its pin.
set data_pins [get_pins -of_objects [get_cells u_capture.capture_word*] -filter "direction == input && name == D"]
set delays {}
foreach row [lane_arrivals $data_pins] {
  lappend delays [expr {[lindex $row 1] - 0.85}] [expr {[lindex $row 2] - 7.15}]
}
set count [expr {[llength $delays] / 2}]
set first [tcl::mathfunc::min {*}$delays]
set last [tcl::mathfunc::max {*}$delays]
set spread [expr {$last - $first}]
set setup [tcl::mathfunc::min {*}[lmap pin $data_pins { get_property $pin slack_max }]]
set hold [tcl::mathfunc::min {*}[lmap pin $data_pins { get_property $pin slack_min }]]
lappend lines [format "capture %s: %d bits, pin to flop %.3f to %.3f, spread %.3f, slack setup %.3f hold %.3f" \
  $corner $count $first $last $spread $setup $hold]

# REPORTS
set report [open $out w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
report_checks -path_delay max -format end -group_path_count 3 >> $out
report_checks -path_delay min -format end -group_path_count 3 >> $out
report_checks -path_delay max -fields {fanout cap slew} >> $out
report_checks -path_delay min -fields {fanout cap slew} >> $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
