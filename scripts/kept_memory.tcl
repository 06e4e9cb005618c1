set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set failures 0

# Memories whose contents a core reset keeps. The S1 list and the record FIFO are emptied by reset,
# and the boxcar's delay memories are refilled, so only the x-y map is listed.
set kept_memories {u_pairing_engine.u_xy_map.u_macro}

proc report_item {name passed detail} {
  global failures
  puts [format "%-4s %-30s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

# DESIGN
# The partitions are boxes of their timing view, since the kept memories sit in the top.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_liberty $::env(CHECK_LANE_LIB)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design trg_top
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# An asynchronous clear or set that is not tied off, or an empty string.
proc clear_source {register} {
  foreach name {RESET_B SET_B} {
    set pin [get_pins -quiet $register/$name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set master [get_property [get_cells -of_objects $driver] ref_name]
      if {![string match sg13g2_tiehi* $master]} {
        return "$name from [get_full_name $driver] ($master)"
      }
    }
  }
  return ""
}

proc start_registers {pins} {
  set registers {}
  foreach start [get_fanin -to $pins -flat -startpoints_only -trace_arcs enabled] {
    if {[get_property $start is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $start]]
    if {$cell in $::kept_memories} {
      continue
    }
    lappend registers $cell
  }
  return [lsort -unique $registers]
}

proc cleared_among {registers} {
  set cleared {}
  foreach register $registers {
    set source [clear_source $register]
    if {$source ne ""} {
      lappend cleared "$register: $source"
    }
  }
  return $cleared
}

# WRITE PATH OF EACH KEPT MEMORY
# A write must see its enable, address and data change only at clock edges. The registers at the write
# enable carry no clear. With them held at 1 (a write under way), the enable, address and data pins see
# only registers without a clear, and these load from registers without a clear, but for the one request
# flag that a reset stops before the write starts.
foreach memory $kept_memories {
  if {[get_cells -quiet $memory] eq ""} {
    report_item "$memory" 0 "instance not found"
    continue
  }
  set write_registers [start_registers [get_pins $memory/A_WEN]]
  set cleared [cleared_among $write_registers]
  report_item "$memory write enable" [expr {[llength $write_registers] > 0 && [llength $cleared] == 0}] \
    "[llength $write_registers] registers, [llength $cleared] with a clear [lrange $cleared 0 3]"

  foreach register $write_registers {
    foreach pin [get_pins -quiet -of_objects [get_cells $register] -filter "direction == output"] {
      set_case_analysis 1 $pin
    }
  }

  set pin_registers $write_registers
  foreach group {A_MEN A_ADDR* A_DIN*} {
    set registers [start_registers [get_pins $memory/$group]]
    set cleared [cleared_among $registers]
    report_item "$memory $group" [expr {[llength $cleared] == 0}] \
      "[llength $registers] registers, [llength $cleared] with a clear [lrange $cleared 0 3]"
    set pin_registers [lsort -unique [concat $pin_registers $registers]]
  }

  set loading {}
  foreach register $pin_registers {
    set data_pins [get_pins -quiet $register/D]
    if {$data_pins eq ""} {
      continue
    }
    if {[llength [cleared_among [start_registers $data_pins]]] > 0} {
      lappend loading $register
    }
  }
  set passed [expr {[llength $loading] <= 1 && ([llength $loading] == 0 || [lindex $loading 0] in $write_registers)}]
  report_item "$memory loads" $passed \
    "[llength $pin_registers] registers at the pins, [llength $loading] load from a register with a clear [lrange $loading 0 3]"
}

if {$failures > 0} {
  puts "kept memories: $failures failed"
  exit 1
}
puts "kept memories: all passed"
exit 0
