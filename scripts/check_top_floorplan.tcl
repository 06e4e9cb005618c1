set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set channel_limit 40.0
set aspect_band {2.4 2.6} ;# about 2.5:1
set utilization_points 3.0
set failures 0

proc report_check {name passed detail} {
  global failures
  puts [format "%-4s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

# FLOW SETTINGS
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
set target [expr {100.0 * [dict get $settings TOP_UTILIZATION]}]
set halo [dict get $settings TOP_HALO]

# DESIGN
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_lef $::env(CHECK_LANE_LEF)
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "trg_lane"} {
    set number [lindex [regexp -all -inline {[0-9]+} [$inst getName]] end]
    dict set partitions $number $inst
  } elseif {[string match RM_IHPSG13_* $master]} {
    lappend srams $inst
  }
}
report_check partitions [expr {[lsort [dict keys $partitions]] eq {0 1 2 3}}] \
  "copies [lsort [dict keys $partitions]], [llength $srams] top SRAMs"
proc span {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / $::dbu}] [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}

# OUTLINE
set aspect [expr {$die_width / $die_height}]
report_check outline [expr {$aspect >= [lindex $aspect_band 0] && $aspect <= [lindex $aspect_band 1]}] \
  [format "%.2f x %.2f um, %.2f:1 (accepted %s to %s)" $die_width $die_height $aspect {*}$aspect_band]

# UTILIZATION
# Cell area over the die less the partition row and the SRAMs with their halos, as the outline was sized.
# The band is the part of the die north of the partitions and their halo.
set row_west [lindex [span [dict get $partitions 0]] 0]
set row_east [lindex [span [dict get $partitions 3]] 1]
set row_top [lindex [span [dict get $partitions 0]] 2]
set partition_height [expr {$row_top - [[[dict get $partitions 0] getBBox] yMin] / $dbu}]
set blocked [expr {($row_east - $row_west + 2 * $halo) * ($partition_height + $halo)}]
set band_bottom [expr {$row_top + $halo}]
set band_blocked 0.0
foreach sram $srams {
  set box [$sram getBBox]
  set area [expr {([$box dx] / $dbu + $halo) * ([$box dy] / $dbu + $halo)}]
  set blocked [expr {$blocked + $area}]
  set band_blocked [expr {$band_blocked + $area}]
}
set cell_area 0.0
set band_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[[$inst getBBox] yMin] / $dbu >= $band_bottom} {
    set band_area [expr {$band_area + $area}]
  }
}
set free [expr {$die_width * $die_height - $blocked}]
set utilization [expr {100.0 * $cell_area / $free}]
set band_free [expr {$die_width * ($die_height - $band_bottom) - $band_blocked}]
set band_utilization [expr {100.0 * $band_area / $band_free}]
report_check utilization [expr {abs($utilization - $target) <= $utilization_points}] \
  [format "%.1f %% of %.0f um2 (target %.0f %%, within %.0f points), band %.1f %% of %.0f um2" \
    $utilization $free $target $utilization_points $band_utilization $band_free]

# CHANNELS
for {set number 0} {$number < 3} {incr number} {
  set west [lindex [span [dict get $partitions $number]] 1]
  set east [lindex [span [dict get $partitions [expr {$number + 1}]]] 0]
  set width [expr {$east - $west}]
  set channel($number) [list $west $east]
  report_check channel_$number|[expr {$number + 1}] [expr {$width > 0.0 && $width <= $channel_limit}] \
    [format "%.2f um between partitions, limit %.0f um" $width $channel_limit]
}

# MACRO ORIENTATION
# The side that an SRAM's signal pins face is read from the placed pins, whatever the orientation name says.
foreach sram $srams {
  set box [$sram getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set pin_sum 0.0
  set pin_count 0
  foreach iterm [$sram getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_sum [expr {$pin_sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr pin_count
  }
  set facing [expr {$pin_count && $pin_sum / $pin_count < $middle ? "south" : "north"}]
  report_check orientation [expr {$pin_count > 0 && $facing eq "south"}] \
    "[$sram getName]: $pin_count pins face $facing ([$sram getOrient])"
}

# PIN SIDES
# Every port is on the south edge. Lane pins lie under their own partition, the command and record
# streams east of partition 3, and core_clk in the channel between partitions 1 and 2.
set off_south {}
set misplaced {}
set port_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr port_count
  set name [$bterm getName]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] != [$die yMin]} {
    lappend off_south $name
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[regexp {^lane([0-3])_} $name -> number]} {
    lassign [span [dict get $partitions $number]] west east
    set planned "under partition $number"
    set inside [expr {$x >= $west && $x <= $east}]
  } elseif {[regexp {^(cmd|rec)_} $name]} {
    set planned "east of partition 3"
    set inside [expr {$x > $row_east}]
  } elseif {$name eq "core_clk"} {
    set planned "in channel 1|2"
    set inside [expr {$x > [lindex $channel(1) 0] && $x < [lindex $channel(1) 1]}]
  } else {
    continue
  }
  if {!$inside} {
    lappend misplaced [format "%s at %.2f um (%s)" $name $x $planned]
  }
}
report_check south_edge [expr {![llength $off_south]}] \
  [string trim "[expr {$port_count - [llength $off_south]}] of $port_count ports on the south edge [lrange $off_south 0 4]"]
report_check pin_places [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced: [lrange $misplaced 0 3]" : "lane, stream and core clock pins in their planned places"}]

# ROUTING LAYERS
# TopMetal2 belongs to the SoC, so no pin, wire or grid shape of the top may use it. A routed net's
# shapes are read through a wire shape iterator, because dbWire itself lists none.
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set on_top_metal2 0
set routed_nets 0
set wire_shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr on_top_metal2
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
          incr on_top_metal2
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    incr routed_nets
    $wire_shapes begin [$net getWire]
    while {[$wire_shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr on_top_metal2
      }
    }
  }
}
report_check layers [expr {$max_layer eq "TopMetal1" && $on_top_metal2 == 0}] \
  "flow tops out at $max_layer, $on_top_metal2 shapes on TopMetal2, $routed_nets routed nets read"

if {$failures} {
  puts "top floorplan: $failures failed"
  exit 1
}
puts "top floorplan: all passed"
