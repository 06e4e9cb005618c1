set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CHECK_CORNER)
set lib_suffix [dict get {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}} $corner]
set failures 0

proc report_item {name passed detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

# PARTITION WINDOW
# The window that the partition's shift constraints carry for this corner, read from their own line.
set source [open $::env(CHECK_LANE_SHIFT_SDC)]
set text [read $source]
close $source
if {![regexp -line {^set clock_windows \{(.*)\}$} $text -> windows] || ![dict exists $windows $corner]} {
  report_item window_read/$corner 0 "no clock_windows entry for $corner in $::env(CHECK_LANE_SHIFT_SDC)"
  exit 1
}
lassign [dict get $windows $corner] allowed_least allowed_most

# TOP WITH PARTITION VIEWS
# The partition's clock pins are leaf pins of its timing view here, so their arrivals can be read.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}_[lindex $lib_suffix 0].lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_${corner}_[lindex $lib_suffix 1].lib
}
read_liberty $::env(CHECK_LANE_VIEW_$corner)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design trg_top
read_spef $::env(CHECK_TOP_SPEF_$corner)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

proc scan_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  if {![regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

# LEAD OF THE LANE PIN
# Least lead: the earliest core arrival less the latest lane arrival. Most lead: the latest core arrival
# less the earliest lane arrival. Both must lie inside the partition's window.
set partitions [lsort [lmap cell [get_cells -filter "ref_name == trg_lane" *] { get_full_name $cell }]]
report_item partitions/$corner [expr {[llength $partitions] == 4}] "[llength $partitions] trg_lane copies: $partitions"
foreach partition $partitions {
  set core [scan_arrival $partition/core_clk]
  set lane [scan_arrival $partition/lane_clk]
  if {$core eq {} || $lane eq {}} {
    report_item $partition/$corner 0 "no scan_clk arrival at the core_clk or lane_clk pin"
    continue
  }
  set least [expr {[lindex $core 0] - [lindex $lane 1]}]
  set most [expr {[lindex $core 1] - [lindex $lane 0]}]
  report_item $partition/$corner [expr {$least >= $allowed_least && $most <= $allowed_most}] \
    [format "lane pin leads core pin by %.3f to %.3f ns, window %.2f to %.2f ns (core %.3f:%.3f, lane %.3f:%.3f)" \
      $least $most $allowed_least $allowed_most {*}$core {*}$lane]
}

if {$failures} {
  puts "clock window $corner: $failures failed"
  exit 1
}
puts "clock window $corner: all passed"
