set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set failures 0

proc report_check {name passed detail} {
  global failures
  puts [format "%-5s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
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
set halo [dict get $settings LANE_HALO]
set target [dict get $settings LANE_UTILIZATION]
set chain_limit [dict get $settings LANE_SCAN_MAX_LENGTH]
set chain_count [dict get $settings LANE_SCAN_CHAINS]

# DESIGN
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# UTILIZATION
# Cell area over the core less the macros and their full halos, as the outline was sized.
set macros {}
set cell_area 0.0
set blocked 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set blocked [expr {$blocked + ([$box getDX] / $dbu + 2 * $halo) * ([$box getDY] / $dbu + 2 * $halo)}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}
set free [expr {[$core dx] * [$core dy] / $dbu / $dbu - $blocked}]
set utilization [expr {100.0 * $cell_area / $free}]
report_check utilization [expr {abs($utilization - $target) <= 5.0}] \
  [format "%.1f %% of %.0f um2 (target %s %%, within 5 points)" $utilization $free $target]

# MACRO ORIENTATION AND HALOS
# The side that a macro's signal pins face is read from the placed pins, whatever the orientation name says.
set facing_plan {RM_IHPSG13_2P_256x32_c2_bm_bist north RM_IHPSG13_2P_256x16_c2_bm_bist south}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set pin_sum 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_sum [expr {$pin_sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr pin_count
  }
  set facing [expr {$pin_sum / $pin_count > $middle ? "north" : "south"}]
  set planned [dict get $facing_plan $master]
  report_check orientation [expr {$facing eq $planned}] "[$inst getName]: pins face $facing ([$inst getOrient]), planned $planned"

  set keep_out [list [expr {[$box xMin] - $halo * $dbu}] [expr {[$box yMin] - $halo * $dbu}] \
    [expr {[$box xMax] + $halo * $dbu}] [expr {[$box yMax] + $halo * $dbu}]]
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < [lindex $keep_out 2] && [$cell_box xMax] > [lindex $keep_out 0] &&
        [$cell_box yMin] < [lindex $keep_out 3] && [$cell_box yMax] > [lindex $keep_out 1]} {
      incr intruders
    }
  }
  report_check halo [expr {$intruders == 0}] "[$inst getName]: $intruders cells within $halo um"
}

# PIN SIDES
set wrong {}
set lane_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side other
  }
  set planned [expr {[regexp {^(lane_|scan_|test_mode)} $name] ? "south" : "north"}]
  if {$side ne $planned} {
    lappend wrong "$name ($side)"
  }
  if {[regexp {^lane_(data|frame|sync|clk)} $name]} {
    lappend lane_x [list [$box xMin] $name]
  }
}
report_check pin_sides [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? "[llength $wrong] pins off their side: [lrange $wrong 0 4]" : "lane and test pins south, core pins north"}]
set lane_order [lmap pin [lsort -integer -index 0 $lane_x] { lindex $pin 1 }]
set clock_index [lsearch $lane_order lane_clk]
report_check lane_clock [expr {abs($clock_index - ([llength $lane_order] - 1) / 2.0) <= 1}] \
  "lane_clk is pin [expr {$clock_index + 1}] of [llength $lane_order] lane pins from the west"

# ROUTING LAYERS
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        lappend high "[$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
      lappend high "[$net getName] on [[$shape getTechLayer] getName]"
    }
  }
}
report_check layers [expr {$max_layer eq "Metal5" && ![llength $high]}] \
  "flow tops out at $max_layer, [llength $high] signal shapes above Metal5"

# SCAN CHAINS
# Each chain is followed from its scan_in port through buffers to scan data pins and on from each Q,
# until it reaches a scan_out port.
proc chain_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return unknown
}

set on_chains 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set domains {}
  set ending ""
  set fault ""
  while {$net ne "NULL" && $fault eq ""} {
    set loads [chain_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $ports] == 1 && ![llength $flops]} {
      set ending [lindex $ports 0 1]
      break
    }
    if {[llength $flops] != 1} {
      set fault "[llength $flops] scan loads after flop $length"
      break
    }
    set flop [lindex $flops 0 1]
    incr length
    dict set domains [clock_root $flop] 1
    set last [$flop getName]
    set net [[$flop findITerm Q] getNet]
    if {$length > 100000} {
      set fault "loop"
    }
  }
  if {$fault eq "" && $ending ne "scan_out\[$index\]"} {
    set fault "ends at '$ending'"
  }
  if {$fault eq "" && [string match *u_stage1 $last]} {
    set fault "ends on the synchronizer stage $last"
  }
  if {$fault eq "" && [dict size $domains] != 1} {
    set fault "crosses clock domains [dict keys $domains]"
  }
  if {$fault eq "" && $length > $chain_limit} {
    set fault "$length flops, over $chain_limit"
  }
  incr on_chains $length
  report_check chain_$index [expr {$fault eq ""}] \
    [expr {$fault eq "" ? "$length flops on [dict keys $domains]" : $fault}]
}
report_check chain_cover [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops on chains"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
