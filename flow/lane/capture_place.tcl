set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The register that a lane input reaches, through buffers and inverters.
proc lane_capture_flop {net} {
  for {set hops 0} {$hops < 8 && $net ne "NULL"} {incr hops} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        set next [[lindex [lmap out [$inst getITerms] { expr {[$out isOutputSignal] ? $out : [continue]} }] 0] getNet]
      }
    }
    set net $next
  }
  return ""
}

# CAPTURE FLOPS BY THEIR PINS
set flops {}
set lane_left 1e12
set lane_right -1e12
foreach bterm [$block getBTerms] {
  if {![regexp {^lane_(data\[\d+\]|frame|sync|clk)$} [$bterm getName]]} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set lane_left [expr {min($lane_left, $x)}]
  set lane_right [expr {max($lane_right, $x)}]
  if {[$bterm getName] eq "lane_clk"} continue
  set flop [lane_capture_flop [$bterm getNet]]
  if {$flop eq ""} {
    error "capture placement: [$bterm getName] reaches no scan flop"
  }
  lappend flops [list $x $flop]
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count != [llength [lsort -unique [lmap flop $flops { [lindex $flop 1] getName }]]]} {
  error "capture placement: two lane inputs share a capture flop"
}

# ARRAY ABOVE THE LANE PINS
# Every slot takes the widest drive of the scan flop and one buffer beside it, so that a later resize
# still fits. The two rows next to the edge stay free for the input buffers, the port diodes and the two
# lane_clk branch cells.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set slot_width [expr {[[$db findMaster sg13g2_sdfrbpq_2] getWidth] + [[$db findMaster sg13g2_buf_1] getWidth]}]
set slot_width [expr {(($slot_width + $site_width - 1) / $site_width) * $site_width}]
set columns [expr {max(1, ($lane_right - $lane_left + $slot_width) / $slot_width)}]
set rows [expr {($count + $columns - 1) / $columns}]
set columns [expr {($count + $rows - 1) / $rows}]
set width [expr {$columns * $slot_width}]
set left [expr {($lane_left + $lane_right - $width) / 2}]
set left [expr {max([$core xMin], min($left, [$core xMax] - $width))}]
set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
set bottom [expr {[$core yMin] + 2 * $row_height}]

# Orientation of the row that holds a slot whole.
proc lane_slot_orient {block x y width} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
      return [$row getOrient]
    }
  }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  error "capture placement: no row holds a slot at [expr {$x / $dbu}] [expr {$y / $dbu}] um"
}

# Each column takes the next flops in pin order from the bottom row up. The flops are FIRM, so the
# placer builds the rest of the design around them and no legalizer pulls them apart again.
set index 0
foreach item $flops {
  set flop [lindex $item 1]
  set column [expr {$index * $columns / $count}]
  set first [expr {($column * $count + $columns - 1) / $columns}]
  set x [expr {$left + $column * $slot_width}]
  set y [expr {$bottom + ($index - $first) * $row_height}]
  $flop setOrient [lane_slot_orient $block $x $y $slot_width]
  $flop setLocation $x $y
  $flop setPlacementStatus FIRM
  incr index
}
puts [format "capture placement: %d flops in %d columns of %d rows, x %.2f to %.2f um, y %.2f to %.2f um" \
  $count $columns $rows [expr {$left / double($dbu)}] [expr {($left + $width) / double($dbu)}] \
  [expr {$bottom / double($dbu)}] [expr {($bottom + $rows * $row_height) / double($dbu)}]]
