set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CHECK_CORNER)
set lib_suffix [dict get {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}} $corner]
set lane_srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set top_srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set failures 0

# Text that a report prints, in either timer.
proc report_text {command} {
  if {[info commands sta::redirect_string_begin] ne ""} {
    sta::redirect_string_begin
    uplevel 1 $command
    return [sta::redirect_string_end]
  }
  with_output_to_variable text { uplevel 1 $command }
  return $text
}

proc report_item {name passed detail} {
  global failures
  puts [format "%-4s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

# PLACEMENT ESTIMATES
# Until the router has run, each level's placed DEF gives estimated wires, written as SPEF so that the
# flat session below reads them exactly as it will read the extracted files.
if {[info exists ::env(CHECK_ESTIMATE_DEF)]} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}_[lindex $lib_suffix 0].lib
  foreach sram [concat $lane_srams $top_srams] {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
    read_liberty $kit/sg13g2_sram/lib/${sram}_${corner}_[lindex $lib_suffix 1].lib
  }
  if {[info exists ::env(CHECK_LANE_LEF)]} {
    read_lef $::env(CHECK_LANE_LEF)
    read_liberty $::env(CHECK_LANE_LIB)
  }
  read_def $::env(CHECK_ESTIMATE_DEF)
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(CHECK_ESTIMATE_SPEF)
  exit 0
}

# FLAT DESIGN
# Both levels' netlists are linked into one design, and each partition copy reads the partition's own
# parasitics under its instance path.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}_[lindex $lib_suffix 0].lib
foreach sram [concat $lane_srams $top_srams] {
  read_liberty $kit/sg13g2_sram/lib/${sram}_${corner}_[lindex $lib_suffix 1].lib
}
read_verilog $::env(CHECK_LANE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design trg_top
set partitions [lsort [lmap cell [get_cells -filter "ref_name == trg_lane" *] { get_full_name $cell }]]
report_item partitions [expr {[llength $partitions] == 4}] "[llength $partitions] trg_lane copies linked: $partitions"

read_spef $::env(CHECK_TOP_SPEF_$corner)
foreach partition $partitions {
  read_spef -path $partition $::env(CHECK_LANE_SPEF_$corner)
}

# Drivers without parasitics are allowed only where nothing is loaded, such as an SRAM output left open,
# or where the net is constant: a tie cell, or a buffer or inverter fed by one.
proc constant_driver {pin depth} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match sg13g2_tie* $master]} {
    return 1
  }
  if {$depth > 3 || ![regexp {^sg13g2_(buf|inv)_} $master]} {
    return 0
  }
  set input [get_pins -of_objects $cell -filter "direction == input"]
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
    return [constant_driver $driver [expr {$depth + 1}]]
  }
  return 0
}

set listing $::env(CHECK_REPORT).annotation
report_parasitic_annotation -report_unannotated > $listing
set stream [open $listing]
set lines [split [string trim [read $stream]] "\n"]
close $stream
set bare_count unknown
if {![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> bare_count]} {
  report_item annotation 0 "unreadable annotation report: [lindex $lines 0]"
  set lines {}
}
set loaded_bare {}
foreach line [lrange $lines 1 end] {
  if {[string match "Found *" $line] || [string trim $line] eq ""} {
    continue
  }
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} {
    lappend loaded_bare "[string trim $line] (not found)"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
      && ![constant_driver $pin 0]} {
    lappend loaded_bare [string trim $line]
  }
}
report_item annotation [expr {[llength $loaded_bare] == 0}] \
  [string trim "[llength $loaded_bare] loaded drivers of $bare_count without parasitics ($::env(CHECK_PARASITICS)) [lrange $loaded_bare 0 2]"]

# PORT BUDGET REFERENCE
# The top's constraints count port budgets from the mean clock arrival at the registers, which the top's
# sign-off takes over the top's own registers, the partitions being timing models there. Flat, the
# partitions' flops would join that mean and move it by a few hundred picoseconds, so the constraints are
# read here with the mean taken over the top's own registers, as signed off.
proc top_mean_arrival {clock} {
  global partitions top_references
  if {!$::clock_tree_built} {
    return [list -clock $clock]
  }
  if {[info exists top_references($clock)]} {
    return $top_references($clock)
  }
  set_propagated_clock [get_clocks $clock]
  set head "($clock ^) r "
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {[lsearch -exact $partitions [lindex [split [get_full_name $pin] /] 0]] >= 0} continue
    set text [report_text [list report_arrival -digits 6 $pin]]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      lappend arrivals [list [expr {($early + $late) / 2.0}] $pin]
    }
  }
  if {![llength $arrivals]} {
    error "top_mean_arrival: no register of the top on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap row $arrivals { lindex $row 0 }]] / [llength $arrivals]}]
  set nearest [lindex [lsort -real -index 0 [lmap row $arrivals { list [expr {abs([lindex $row 0] - $mean)}] [lindex $row 1] }]] 0 1]
  set top_references($clock) [list -clock $clock -reference_pin $nearest]
  return $top_references($clock)
}

# MODE
# Once a tree exists, the port budgets in the constraints count from its mean arrival.
set clock_tree_built [expr {$::env(CHECK_CLOCKS) eq "propagated"}]
set source [open $::env(CHECK_SDC)]
set constraints [read $source]
close $source
set uses [regsub -all {\[at_mean_arrival } $constraints {[top_mean_arrival } constraints]
report_item port_reference [expr {$uses > 0}] "$uses port budgets counted from the mean arrival at the top's own registers"
set flat_sdc $::env(CHECK_REPORT).sdc
set sink [open $flat_sdc w]
puts $sink $constraints
close $sink
read_sdc $flat_sdc
set mode $::env(CHECK_MODE)
# The top's constraints see each partition as a timing model, which already covers the crossings inside
# it. Flat, those crossings are the partition's own, so its bounds are applied to every lane clock.
if {$mode eq "func"} {
  foreach lane {0 1 2 3} {
    set_max_delay 7.5 -ignore_clock_latency -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
  }
}
# In shift mode the raw resets pass each partition's synchronizer bypass and reach all its flops. The
# top's 7.5 ns reset bound covers its own wires and buffers up to the partition pins, while the partition
# times the same pins as inputs on scan_clk with the tester's budget. Flat, the bound is therefore kept
# for the top's endpoints only, and the flops inside a partition get the recovery check on scan_clk.
if {$mode eq "shift"} {
  set reset_inputs [get_ports {core_rst_n lane*_rst_n}]
  set top_endpoints {}
  foreach pin [get_fanout -from $reset_inputs -endpoints_only -flat] {
    if {[lsearch -exact $partitions [lindex [split [get_full_name $pin] /] 0]] < 0} {
      lappend top_endpoints $pin
    }
  }
  unset_path_exceptions -setup -from $reset_inputs
  set_max_delay 7.5 -from $reset_inputs -to $top_endpoints
}
set clocks $::env(CHECK_CLOCKS)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# SLACK
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set basis "$::env(CHECK_PARASITICS), $clocks clocks"
report_item setup/$mode/$corner [expr {$setup_wns >= 0.0}] [format "wns %.3f ns tns %.3f ns (%s)" $setup_wns $setup_tns $basis]
report_item hold/$mode/$corner [expr {$hold_wns >= 0.0}] [format "wns %.3f ns tns %.3f ns (%s)" $hold_wns $hold_tns $basis]

set report $::env(CHECK_REPORT)
report_checks -path_delay max -group_path_count 5 -format end > $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} >> $report
report_checks -path_delay min -fields {slew cap fanout} >> $report

# LANE RESET
# The synchronized lane reset must act as a synchronous flush: it reaches no reset pin, so that the
# registers on the core reset alone (the hit FIFO, the register bank, the top's S2 finder inputs) never
# sample a value that it changes between edges. Paths through clear arcs, which the timer leaves out by
# default, are timed here with the arcs on, from the synchronizer's last stage of each partition.
if {$mode eq "func"} {
  set stages {}
  foreach partition $partitions {
    set stage $partition/u_lane_fifo.u_lane_reset_core.u_stage2
    if {[get_cells -quiet $stage] eq ""} {
      report_item lane_reset/$partition/$corner 0 "no lane reset synchronizer found in $partition"
      continue
    }
    set cleared {}
    foreach pin [get_fanout -from [get_pins $stage/Q] -flat -endpoints_only] {
      if {[regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} {
        lappend cleared [get_full_name $pin]
      }
    }
    dict set stages $partition $cleared
  }
  if {[info exists ::sta_preset_clear_arcs_enabled]} {
    set ::sta_preset_clear_arcs_enabled 1
  } else {
    sta::set_preset_clr_arcs_enabled 1
  }
  dict for {partition cleared} $stages {
    set ends [find_timing_paths -from [get_pins $partition/u_lane_fifo.u_lane_reset_core.u_stage2/CLK] \
      -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $end endpoint]]]
      }
    }
    report_item lane_reset/$partition/$corner [expr {[llength $cleared] == 0 && $worst ne "" && [lindex $worst 0] >= 0.0}] \
      [format "%d reset pins reached (none allowed) %s, %d endpoints, worst slack %s ns at %s" \
        [llength $cleared] [lrange $cleared 0 1] [llength $ends] \
        [expr {$worst eq "" ? "none" : [format %.3f [lindex $worst 0]]}] [lindex $worst 1]]
  }
}

if {$failures} {
  puts "flat timing $mode $corner: $failures failed"
  exit 1
}
puts "flat timing $mode $corner: all passed"
