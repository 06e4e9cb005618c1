set insertion_limit 5.1
set skew_limit 0.7
set failures 0

proc report_item {name passed detail} {
  global failures
  puts [format "%-4s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

# FLAT DESIGN
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CHECK_CORNER)
set lib_suffix [dict get {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}_[lindex $lib_suffix 0].lib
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
set_propagated_clock [all_clocks]

# CORE REGISTERS
# Flops of both levels that core_clk reaches. SRAM clock pins are left out, since their insertion is
# part of the macro's own timing.
set clock_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match RM_IHPSG13_* $master]} {
    lappend clock_pins $pin
  }
}
set top_count 0
set partition_counts {}
foreach partition [lsort [lmap cell [get_cells -filter "ref_name == trg_lane" *] { get_full_name $cell }]] {
  dict set partition_counts $partition 0
}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set level [lindex [split $name /] 0]
  if {[dict exists $partition_counts $level] && [llength [split $name /]] > 2} {
    dict incr partition_counts $level
  } else {
    incr top_count
  }
}
set counts [lsort -unique [dict values $partition_counts]]
report_item core_registers/$corner [expr {$top_count > 0 && [dict size $partition_counts] == 4 && [llength $counts] == 1 && $counts > 0}] \
  "[llength $clock_pins] flops, $top_count at the top, [join [lmap {partition count} $partition_counts { list $partition $count }] {, }]"

# INSERTION AND SKEW
# Both are read from the late rising arrival, so the derate is the same on every flop and the skew is
# the spread of those arrivals.
set arrivals {}
foreach pin $clock_pins {
  lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set basis "$::env(CHECK_PARASITICS)"
report_item insertion/$corner [expr {$insertion <= $insertion_limit}] \
  [format "%.3f ns at %s, limit %.1f ns (%s)" $insertion [lindex $latest 1] $insertion_limit $basis]
report_item skew/$corner [expr {$skew <= $skew_limit}] \
  [format "%.3f ns, earliest %.3f ns at %s, limit %.1f ns (%s)" $skew [lindex $earliest 0] [lindex $earliest 1] $skew_limit $basis]

if {$failures} {
  puts "clock tree $corner: $failures failed"
  exit 1
}
puts "clock tree $corner: all passed"
