set slack_limit 0.0 ;# the eye in the constraints is already narrowed by the 0.15 ns capture margin
set insertion_limit 1.2
set skew_limit 0.2
set spread_limit 0.3
set failures 0

proc report_item {name passed detail} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

# TABLE
# Run from tclsh, the script only joins the rows that the timing sessions wrote into one table.
if {[info exists ::env(CHECK_LANE_TABLE)]} {
  set rows {}
  foreach file $::env(CHECK_TABLE_ROWS) {
    if {![file exists $file]} {
      puts "FAIL lane table: no rows in $file"
      exit 1
    }
    set stream [open $file]
    set rows [concat $rows [split [string trim [read $stream]] "\n"]]
    close $stream
  }
  set header {Lane Corner {Setup slack} {Hold slack} Insertion Skew Spread}
  set widths {4 6 11 10 9 5 6}
  set rule [join [lmap width $widths { string repeat = $width }] " "]
  set out [open $::env(CHECK_LANE_TABLE) w]
  puts $out "Lane capture"
  puts $out "============\n"
  puts $out "Slack is read against the constraints, whose input delays already narrow the pin eye by the"
  puts $out "0.15 ns capture margin on each side, so a slack of zero meets the target. Limits: insertion"
  puts $out "$insertion_limit ns, skew $skew_limit ns over the 50 capture flops, pin-to-flop spread $spread_limit ns."
  puts $out "Parasitics: $::env(CHECK_PARASITICS). Slack is taken with $::env(CHECK_CLOCKS) clocks, and"
  puts $out "insertion and skew with propagated clocks. All figures are in ns.\n"
  puts $out $rule
  puts $out [string trimright [join [lmap title $header width $widths { format "%-${width}s" $title }] " "]]
  puts $out $rule
  foreach row $rows {
    if {[llength $row] != 7} {
      puts "FAIL lane table: unreadable row '$row'"
      exit 1
    }
    puts $out [string trimright [join [lmap value $row width $widths { format "%-${width}s" $value }] " "]]
  }
  puts $out $rule
  close $out
  puts "lane table: [llength $rows] rows written to $::env(CHECK_LANE_TABLE)"
  exit 0
}

# FLAT DESIGN
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CHECK_CORNER)
set lib_suffix [dict get {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_[lindex $lib_suffix 0].lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
              RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_${corner}_[lindex $lib_suffix 1].lib
}
read_verilog $::env(CHECK_LANE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design trg_top
read_spef $::env(CHECK_TOP_SPEF_$corner)
foreach partition [lmap cell [get_cells -filter "ref_name == trg_lane" *] { get_full_name $cell }] {
  read_spef -path $partition $::env(CHECK_LANE_SPEF_$corner)
}
# Once a tree exists, the port budgets in the constraints count from its mean arrival.
set clock_tree_built [expr {$::env(CHECK_CLOCKS) eq "propagated"}]
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# CAPTURE FLOPS
# The capture flops of a lane are the registers that its data, frame and sync pins reach.
foreach lane {0 1 2 3} {
  set ports [get_ports [list lane${lane}_data[*] lane${lane}_frame lane${lane}_sync]]
  set data_pins($lane) [get_fanout -from $ports -endpoints_only -flat]
  set setup_slack($lane) 1e9
  set hold_slack($lane) 1e9
  foreach pin $data_pins($lane) {
    set setup_slack($lane) [expr {min($setup_slack($lane), [get_property $pin slack_max])}]
    set hold_slack($lane) [expr {min($hold_slack($lane), [get_property $pin slack_min])}]
  }
}

# Pin-to-flop delay is the arrival at each D pin less the arrival at its own port, late and early.
foreach lane {0 1 2 3} {
  set late_delays {}
  set early_delays {}
  set clock_pins {}
  foreach pin $data_pins($lane) {
    set port [get_fanin -to $pin -startpoints_only -flat]
    set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])
                    - max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}]
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])
                     - min([get_property $port arrival_min_rise], [get_property $port arrival_min_fall])}]
    lappend late_delays $late
    lappend early_delays $early
    lappend clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
  }
  set late_delays [lsort -real $late_delays]
  set early_delays [lsort -real $early_delays]
  set spread($lane) [expr {max([lindex $late_delays end] - [lindex $late_delays 0],
                               [lindex $early_delays end] - [lindex $early_delays 0])}]
  set capture_clock_pins($lane) $clock_pins
}

# INSERTION AND SKEW
# Both are read from the late rising arrival at the capture flops' clock pins, so the derate is the same
# on every flop and the skew is the spread of those arrivals.
set_propagated_clock [all_clocks]
foreach lane {0 1 2 3} {
  set arrivals [lsort -real [lmap pin $capture_clock_pins($lane) { get_property $pin arrival_max_rise }]]
  set insertion($lane) [lindex $arrivals end]
  set skew($lane) [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
}

# RESULTS
set basis "$::env(CHECK_PARASITICS), $::env(CHECK_CLOCKS) clocks"
set rows [open $::env(CHECK_TABLE_ROWS) w]
foreach lane {0 1 2 3} {
  set count [llength $data_pins($lane)]
  report_item lane$lane/$corner/capture_flops [expr {$count == 50}] "$count flops reached from lane${lane} data, frame and sync"
  report_item lane$lane/$corner/setup_slack [expr {$setup_slack($lane) >= $slack_limit}] \
    [format "%.3f ns, %.3f ns against the pin eye (%s)" $setup_slack($lane) [expr {$setup_slack($lane) + 0.15}] $basis]
  report_item lane$lane/$corner/hold_slack [expr {$hold_slack($lane) >= $slack_limit}] \
    [format "%.3f ns, %.3f ns against the pin eye (%s)" $hold_slack($lane) [expr {$hold_slack($lane) + 0.15}] $basis]
  report_item lane$lane/$corner/insertion [expr {$insertion($lane) <= $insertion_limit}] \
    [format "%.3f ns, limit %.1f ns" $insertion($lane) $insertion_limit]
  report_item lane$lane/$corner/skew [expr {$skew($lane) <= $skew_limit}] \
    [format "%.3f ns, limit %.1f ns" $skew($lane) $skew_limit]
  report_item lane$lane/$corner/spread [expr {$spread($lane) <= $spread_limit}] \
    [format "%.3f ns, limit %.1f ns" $spread($lane) $spread_limit]
  puts $rows [list $lane $corner [format %.3f $setup_slack($lane)] [format %.3f $hold_slack($lane)] \
    [format %.3f $insertion($lane)] [format %.3f $skew($lane)] [format %.3f $spread($lane)]]
}
close $rows

if {$failures} {
  puts "lane table $corner: $failures failed"
  exit 1
}
puts "lane table $corner: all passed"
