read_db $::env(RESULTS_DIR)/2_floorplan.odb
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set um [expr {double([$tech getDbUnitsPerMicron])}]
set limit 0.70

# FLOORPLAN
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "trg_lane"} continue
  lappend partitions [list [expr {[[$inst getBBox] xMin] / $um}] [expr {[[$inst getBBox] xMax] / $um}] [expr {[[$inst getBBox] yMax] / $um}]]
}
set partitions [lsort -real -index 0 $partitions]
set band_bottom [lindex $partitions 0 2]
set band_top [expr {[[$block getDieArea] yMax] / $um}]
set die_east [expr {[[$block getDieArea] xMax] / $um}]

# Cuts run through the three channels and along the east edge of partition 3.
set cuts {}
for {set index 0} {$index < 3} {incr index} {
  lappend cuts "$index|[expr {$index + 1}]" [expr {([lindex $partitions $index 1] + [lindex $partitions $index+1 0]) / 2.0}]
}
lappend cuts "3|east" [lindex $partitions 3 1]
set boundary(0) [lindex $cuts 1]
set boundary(1) [lindex $cuts 3]
set boundary(2) [lindex $cuts 5]
set boundary(3) [lindex $cuts 7]

proc sram_center {pattern} {
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]] && [string match $pattern $name]} {
      set box [$inst getBBox]
      return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::um}]
    }
  }
  error "no SRAM matches $pattern"
}

# UNIT PLACES
# Where each unit of the top is planned in the band, by instance prefix. The
# longest prefix that fits a cell gives its place. The first merge nodes and
# their input FIFOs sit over the channels of their lane pairs, the final node,
# S1 counter and S2 finder in the middle, the pairing engine at the west end
# with its SRAMs, and the record FIFO and command decoder at the east end.
set units [dict create \
  u_merge_tree.g_input\[0\]. $boundary(0) \
  u_merge_tree.g_input\[1\]. $boundary(0) \
  u_merge_tree.pair_pop_tick\[0\] $boundary(0) \
  u_merge_tree.pair_hold_key\[0\] $boundary(0) \
  u_merge_tree.g_input\[2\]. $boundary(2) \
  u_merge_tree.g_input\[3\]. $boundary(2) \
  u_merge_tree.pair_pop_tick\[1\] $boundary(2) \
  u_merge_tree.pair_hold_key\[1\] $boundary(2) \
  u_merge_tree. $boundary(1) \
  u_s1_counter. $boundary(1) \
  u_s2_finder. $boundary(1) \
  u_pairing_engine. [sram_center *s1_list*] \
  u_record_fifo. [sram_center *record_ram*] \
  u_cmd_decoder. [expr {($boundary(3) + $die_east) / 2.0}] \
]
# Top-level glue that no prefix and no neighbour places, such as the reset
# retiming and the clock muxes, is taken at the core clock pins in the middle
# channel.
set glue $boundary(1)

# Registers keep their hierarchical names, so they are placed by prefix.
set prefixes [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} [dict keys $units]]
set used {}
set free_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  set found 0
  foreach prefix $prefixes {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      set place([$inst getId]) [dict get $units $prefix]
      dict incr used $prefix
      set found 1
      break
    }
  }
  if {!$found} {
    lappend free_cells $inst
  }
}
foreach prefix $prefixes {
  if {![dict exists $used $prefix]} {
    puts "count_cuts: no cell has the prefix $prefix"
    exit 1
  }
}

# Logic cells lost their names in synthesis. Each takes the mean place of its
# placed neighbours, over nets of up to 32 pins, until no more cells move.
foreach inst $free_cells {
  set id [$inst getId]
  set neighbours($id) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 32} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[[$other_inst getMaster] isBlock]} {
        set box [$other getBBox]
        lappend neighbours($id) [list fixed [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}]]
      } else {
        lappend neighbours($id) [list cell [$other_inst getId]]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend neighbours($id) [list fixed [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}]]
    }
  }
}
set waiting [lmap inst $free_cells {$inst getId}]
for {set round 0} {$round < 50 && [llength $waiting] > 0} {incr round} {
  set still {}
  set found {}
  foreach id $waiting {
    set xs {}
    foreach neighbour $neighbours($id) {
      lassign $neighbour kind value
      if {$kind eq "fixed"} {
        lappend xs $value
      } elseif {[info exists place($value)]} {
        lappend xs $place($value)
      }
    }
    if {[llength $xs] > 0} {
      lappend found $id [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    } else {
      lappend still $id
    }
  }
  foreach {id x} $found {
    set place($id) $x
  }
  if {[llength $still] == [llength $waiting]} break
  set waiting $still
}
set unplaced [llength $waiting]
foreach id $waiting {
  set place($id) $glue
}

# NETS ACROSS EACH CUT
foreach {name x} $cuts {
  set crossing($name) 0
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set xs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}]
    } else {
      lappend xs $place([$inst getId])
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}]
  }
  if {[llength $xs] < 2} continue
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  foreach {name x} $cuts {
    if {$low < $x && $x < $high} {
      incr crossing($name)
    }
  }
}

# TRACKS ACROSS EACH CUT
# Metal3 and Metal5 carry the horizontal traffic. Metal3 is lost under the
# SRAMs, supply straps take their width on either layer, and what is left is
# scaled by the global router's adjustment of the layer.
proc covered {layer x bottom top} {
  set spans {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] / $::um > $x || [$box xMax] / $::um < $x} continue
    set transform [$inst getTransform]
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] eq "NULL" || [[$obstruction getTechLayer] getName] ne $layer} continue
      set rect [odb::Rect [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
      $transform apply $rect
      if {[$rect xMin] / $::um <= $x && [$rect xMax] / $::um >= $x} {
        lappend spans [list [expr {[$rect yMin] / $::um}] [expr {[$rect yMax] / $::um}]]
      }
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        if {[$box xMin] / $::um <= $x && [$box xMax] / $::um >= $x} {
          lappend spans [list [expr {[$box yMin] / $::um - 0.42}] [expr {[$box yMax] / $::um + 0.42}]]
        }
      }
    }
  }
  set total 0.0
  set reach $bottom
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    set low [expr {max($low, $reach)}]
    set high [expr {min($high, $top)}]
    if {$high > $low} {
      set total [expr {$total + $high - $low}]
      set reach $high
    }
  }
  return $total
}

set report [open $::env(TOP_BUILD)/cuts.txt w]
set header [format "%-8s %9s %8s %8s %8s %7s" cut x_um nets metal3 metal5 use]
puts $header
puts $report $header
set failed 0
foreach {name x} $cuts {
  set usable 0.0
  set per_layer {}
  foreach layer {Metal3 Metal5} {
    set pitch [expr {[[$tech findLayer $layer] getPitchY] / $um}]
    if {$pitch <= 0} {
      set pitch [expr {[[$tech findLayer $layer] getPitch] / $um}]
    }
    set free [expr {$band_top - $band_bottom - [covered $layer $x $band_bottom $band_top]}]
    set tracks [expr {floor($free / $pitch) * (1.0 - [dict get $::top_layer_adjustment $layer])}]
    lappend per_layer [expr {int($tracks)}]
    set usable [expr {$usable + $tracks}]
  }
  set use [expr {$crossing($name) / $usable}]
  set line [format "%-8s %9.1f %8d %8d %8d %6.1f%%" $name $x $crossing($name) {*}$per_layer [expr {100.0 * $use}]]
  puts $line
  puts $report $line
  if {$use > $limit} {
    set failed 1
  }
}
puts $report [format "band %.2f to %.2f um, %d cells at the glue place" $band_bottom $band_top $unplaced]
close $report
# A failed count leaves no table behind, so that make runs it again.
if {$failed} {
  file rename -force $::env(TOP_BUILD)/cuts.txt $::env(TOP_BUILD)/cuts.failed.txt
  puts "count_cuts: a cut is over [expr {int($limit * 100)}]% of its tracks"
  exit 1
}
