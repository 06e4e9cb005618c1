read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set um [expr {double([$tech getDbUnitsPerMicron])}]
set halo $::env(TOP_HALO)
set lift $::env(TOP_PARTITION_LIFT)
set east $::env(TOP_EAST_CHANNEL)
set utilization $::env(TOP_UTILIZATION)

# PARTITION ABSTRACT
set partitions [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "trg_lane"} continue
  set inst
}]]
if {[llength $partitions] != 4} {
  error "expected four trg_lane instances, found [llength $partitions]"
}
set lane_master [[lindex $partitions 0] getMaster]
set width [expr {[$lane_master getWidth] / $um}]
set height [expr {[$lane_master getHeight] / $um}]

# STRAP PITCH
# The partition's own TopMetal1 supply pins must repeat at the pitch that the
# top is planned for, or the copies miss the top's straps.
set pitch $::env(TOP_STRAP_PITCH)
foreach net {VDD VSS} {
  set strap_x {}
  foreach mpin [[$lane_master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend strap_x [expr {[$box xMin] / $um}]
      }
    }
  }
  set strap_x [lsort -real -unique $strap_x]
  if {[llength $strap_x] < 2} {
    error "trg_lane has fewer than two TopMetal1 $net straps"
  }
  foreach x [lrange $strap_x 1 end] {
    set steps [expr {($x - [lindex $strap_x 0]) / $pitch}]
    if {abs($steps - round($steps)) * $pitch > 0.005} {
      error [format "trg_lane %s straps at %.3f and %.3f um are not on the %.2f um pitch" \
        $net [lindex $strap_x 0] $x $pitch]
    }
  }
}

# PARTITION ROW
# The copy pitch must also be a whole number of 0.48 um Metal2 pitches, and
# the channel at least one halo and at most 40 um wide.
set copy_pitch [expr {$::env(TOP_COPY_PITCHES) * $pitch}]
set tracks [expr {$copy_pitch / 0.48}]
if {abs($tracks - round($tracks)) > 1e-6} {
  error [format "copy pitch of %.3f um is off the 0.48 um track grid" $copy_pitch]
}
set channel [expr {$copy_pitch - $width}]
if {$channel < $halo - 1e-6 || $channel > 40.0 + 1e-6} {
  error [format "channel of %.2f um is outside %d to 40 um: partition width %.2f, copy pitch %.2f" \
    $channel $halo $width $copy_pitch]
}
set row_width [expr {4 * $width + 3 * $channel}]
set die_width [expr {$halo + $row_width + $east}]

# CELL AREA
# Scan flops and the growth that the tree, repair and routing brought on the
# last routed top are counted in before the band is sized.
set db [ord::get_db]
set cell_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / $um / $um}]
  set cell_area [expr {$cell_area + $area}]
  set scan_master [$db findMaster sg13g2_s[string range [$master getName] 7 end]]
  if {[string match sg13g2_dfr* [$master getName]] && $scan_master ne "NULL"} {
    incr flops
    set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / $um / $um}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}
set planned_area [expr {($cell_area + $scan_growth) * $::env(TOP_CELL_GROWTH)}]

# SRAM BAND
set srams [lmap inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set inst
}]
set sram_blocked 0.0
set sram_height 0.0
foreach sram $srams {
  set master [$sram getMaster]
  set sram_w [expr {[$master getWidth] / $um}]
  set sram_h [expr {[$master getHeight] / $um}]
  set sram_height [expr {max($sram_height, $sram_h)}]
  set sram_blocked [expr {$sram_blocked + ($sram_w + $halo) * ($sram_h + $halo)}]
}
set partition_blocked [expr {($row_width + 2 * $halo) * ($height + $halo)}]
set needed [expr {$planned_area / $utilization + $partition_blocked + $sram_blocked}]
set band [expr {$needed / $die_width - $lift - $height}]
set area_band $band
# The band holds at least the SRAM row with its halo and 60 um of logic
# under it. TOP_BAND_HEIGHT raises it where the cut count asks for more.
set band_floor [expr {$sram_height + 2 * $halo + 60.0}]
if {[info exists ::env(TOP_BAND_HEIGHT)] && $::env(TOP_BAND_HEIGHT) ne ""} {
  set band_floor [expr {max($band_floor, $::env(TOP_BAND_HEIGHT))}]
}
# The band is raised to the planned aspect ratio where the area leaves room.
set die_width [expr {ceil($die_width / 0.48) * 0.48}]
set aspect_band [expr {$die_width / $::env(TOP_ASPECT) - $lift - $height}]
set band [expr {max($band, $band_floor, $aspect_band)}]
set band [expr {ceil($band / 3.78) * 3.78}]
set die_height [expr {$lift + $height + $band}]
set die_height [expr {ceil($die_height / 0.42) * 0.42}]
set limit [expr {$area_band > max($band_floor, $aspect_band) ? "cell area" : ($band_floor > $aspect_band ? "band floor" : "aspect ratio")}]

set free [expr {$die_width * $die_height - $partition_blocked - $sram_blocked}]
set summary [format "die %.2f x %.2f um (%.2f:1, band set by %s), partitions %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $limit $width $height]
append summary [format "\ncopy pitch %.2f um, strap pitch %.2f um, channel %.2f um, band %.2f um (%.2f um from cell area, %.2f um at %.1f:1)" \
  $copy_pitch $pitch $channel $band $area_band $aspect_band $::env(TOP_ASPECT)]
append summary [format "\ncells %.0f um2, flops %d, planned %.0f um2, free %.0f um2, planned utilization %.1f%%" \
  $cell_area $flops $planned_area $free [expr {100.0 * $planned_area / $free}]]
puts $summary

set out [open $::env(TOP_BUILD)/outline.mk w]
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts $out [format "export CORE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts $out [format "export TOP_CHANNEL = %.3f" $channel]
close $out
set report [open $::env(TOP_BUILD)/outline.txt w]
puts $report $summary
close $report
