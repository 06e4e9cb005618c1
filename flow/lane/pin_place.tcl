set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set halo $::env(LANE_HALO)

# Bits of a bus, lowest first.
proc lane_bus_bits {block pattern} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [regexp {\[(\d+)\]$} $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Pins spread evenly between two x positions on one edge, on the Metal2 tracks.
proc lane_place_row {names left right y} {
  set count [llength $names]
  set step [expr {($right - $left) / double($count)}]
  set index 0
  foreach name $names {
    set x [expr {$left + ($index + 0.5) * $step}]
    set x [expr {round($x / 0.48) * 0.48}]
    place_pin -pin_name $name -layer Metal2 -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# MACRO EDGES
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[string match RM_IHPSG13_2P_256x32_* $master]} {
    set south_start [expr {[$box xMax] / double($dbu) + $halo}]
  }
  if {[string match RM_IHPSG13_2P_256x16_* $master]} {
    set north_start [expr {[$box xMax] / double($dbu) + $halo}]
  }
}

# SOUTH EDGE
# Test pins, then the lane reset and the lane word with lane_clk in the middle of its 50 data, frame and sync pins.
set lane_data [lane_bus_bits $block {lane_data\[*}]
set south [concat \
  scan_en test_mode [lane_bus_bits $block {scan_in\[*}] [lane_bus_bits $block {scan_out\[*}] \
  lane_rst_n [lrange $lane_data 0 24] lane_clk [lrange $lane_data 25 end] lane_frame lane_sync]
lane_place_row $south $south_start [expr {$die_right - 5.0}] 0.0

# NORTH EDGE
# Configuration and hit stream west of the core clock and reset, slow sums east of them.
set north [concat \
  cfg_write cfg_read [lane_bus_bits $block {cfg_addr\[*}] [lane_bus_bits $block {cfg_wdata\[*}] [lane_bus_bits $block {cfg_rdata\[*}] \
  hit_ready hit_valid hit_live [lane_bus_bits $block {hit_data\[*}] [lane_bus_bits $block {hit_time\[*}] \
  core_clk core_rst_n \
  sum_valid [lane_bus_bits $block {sum_word\[*}] [lane_bus_bits $block {sum_tick\[*}] [lane_bus_bits $block {sum_data\[*}]]
lane_place_row $north $north_start [expr {$die_right - 5.0}] $die_top

# EVERY PORT PLACED
set placed [concat $south $north]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$name ni $placed} {
    error "pin placement: port $name has no place in the plan"
  }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
  error "pin placement: a port is planned twice"
}
puts "pin placement: [llength $south] pins south, [llength $north] pins north"
