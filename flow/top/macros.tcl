set block [ord::get_db_block]
set um [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set halo $::env(TOP_HALO)
set lift $::env(TOP_PARTITION_LIFT)
set channel $::env(TOP_CHANNEL)
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $um}]
set die_height [expr {[$die yMax] / $um}]

proc to_dbu {value} {
  return [expr {round($value * $::um)}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
}

proc block_area {x1 y1 x2 y2} {
  odb::dbBlockage_create $::block [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
}

# PARTITIONS
# Copies 0 to 3 run west to east along the south edge. Their number is the
# last number in the instance name.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "trg_lane"} continue
  set number [lindex [regexp -all -inline {[0-9]+} [$inst getName]] end]
  dict set partitions $number $inst
}
if {[lsort [dict keys $partitions]] ne {0 1 2 3}} {
  error "expected partitions 0 to 3, found [lsort [dict keys $partitions]]"
}
set lane_master [[dict get $partitions 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / $um}]
set lane_height [expr {[$lane_master getHeight] / $um}]
# The row starts on the 0.48 um track grid, so that copy 0 keeps its pins
# on the top's vertical tracks.
set copy_pitch [expr {$lane_width + $channel}]
set row_west [expr {ceil($halo / 0.48) * 0.48}]
dict for {number inst} $partitions {
  set x [expr {$row_west + $number * $copy_pitch}]
  place_fixed $inst $x $lift R0
}
set row_east [expr {$row_west + 3 * $copy_pitch + $lane_width}]
set band_floor [expr {$lift + $lane_height}]

# The strip under the partitions keeps its rows for the lane port buffers and
# clock muxes, so the halo covers only the channels and the band side.
block_area 0 $lift $row_west [expr {$band_floor + $halo}]
for {set number 0} {$number < 3} {incr number} {
  set x [expr {$row_west + $number * $copy_pitch + $lane_width}]
  block_area $x $lift [expr {$x + $channel}] [expr {$band_floor + $halo}]
}
block_area $row_west $band_floor $row_east [expr {$band_floor + $halo}]
block_area $row_east $lift [expr {$row_east + $halo}] [expr {$band_floor + $halo}]

# The strip is also kept free of the band's logic by a soft blockage, which
# the global placer heeds and legalization does not. Without it the placer
# spread command decoder registers along the strip up to 1.8 mm from their
# ports, and their port wires detoured at the global route.
set strip [odb::dbBlockage_create $block 0 0 [to_dbu [expr {$row_east + $halo}]] [to_dbu $lift]]
$strip setSoft

# TOP SRAMS
# All three lie along the north edge with their pins facing south. The x-y
# map and the S1 list are at the west end beside the pairing engine, with the
# S1 list nearer the middle because the S1 counter writes it. The record RAM
# is at the east end above the port channel.
proc find_sram {pattern} {
  foreach inst [$::block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no SRAM matches $pattern"
}
set xy_map [find_sram *xy_map*]
set s1_list [find_sram *s1_list*]
set record_ram [find_sram *record_ram*]

set x 0.0
foreach sram [list $xy_map $s1_list] {
  set width [expr {[[$sram getMaster] getWidth] / $um}]
  set height [expr {[[$sram getMaster] getHeight] / $um}]
  set y [expr {floor(($die_height - $height) / 0.42) * 0.42}]
  place_fixed $sram $x $y R0
  block_area [expr {max(0, $x - $halo)}] [expr {$y - $halo}] [expr {$x + $width + $halo}] $die_height
  set x [snap [expr {$x + $width + 2 * $halo}] 0.48]
}
set width [expr {[[$record_ram getMaster] getWidth] / $um}]
set height [expr {[[$record_ram getMaster] getHeight] / $um}]
set x [expr {floor(($die_width - $width) / 0.48) * 0.48}]
set y [expr {floor(($die_height - $height) / 0.42) * 0.42}]
place_fixed $record_ram $x $y R0
block_area [expr {$x - $halo}] [expr {$y - $halo}] $die_width $die_height

# CLOCK MUXES
# Each lane's test mux sits in the strip straight under its partition's
# lane_clk pin. The core mux sits at the foot of the channel between
# partitions 1 and 2, under the core clock pins.
proc pin_center_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::um}]
}
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}
set strip_row 7.56
dict for {number inst} $partitions {
  set clock_pin [$inst findITerm lane_clk]
  set mux [driver_of $clock_pin]
  set mux_width [expr {[[$mux getMaster] getWidth] / $um}]
  set x [snap [expr {[pin_center_x $clock_pin] - $mux_width / 2}] 0.48]
  place_fixed $mux $x $strip_row R0
}
set core_channel_x [expr {$row_west + $copy_pitch + $lane_width}]
set core_mux [driver_of [[dict get $partitions 1] findITerm core_clk]]
set x [snap [expr {$core_channel_x + $channel / 2 - [[$core_mux getMaster] getWidth] / $um / 2}] 0.48]
place_fixed $core_mux $x $strip_row R0

# PINS
# Every port that reaches one pin on a partition's south edge, directly or
# through one cell such as a test mux, is placed straight under that pin.
# Ports shared by all partitions are placed further down.
proc reached_partition_pin {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  set reached {}
  foreach candidate $nets {
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne "trg_lane"} continue
      set box [$iterm getBBox]
      if {[$box yMax] / $::um < $::lift + 1.0} {
        lappend reached $iterm
      }
    }
  }
  if {[llength $reached] != 1} {
    return ""
  }
  return [lindex $reached 0]
}

set placed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set iterm [reached_partition_pin $bterm]
  if {$iterm eq ""} continue
  set layer Metal2
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set name [[$box getTechLayer] getName]
      if {$name in {Metal2 Metal4}} {
        set layer $name
      }
    }
  }
  set x [snap [pin_center_x $iterm] 0.48]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x 0.0] -pin_size {0.2 0.8} -force_to_die_boundary
  lappend placed [$bterm getName]
}

proc place_row {names layers x step} {
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location [list [snap $x 0.48] 0.0] -pin_size {0.2 0.8} -force_to_die_boundary
    set x [expr {$x + $step}]
    incr index
  }
}

proc bus_bits {pattern} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend bits [$bterm getName]
    }
  }
  return [lsort -dictionary $bits]
}

# Core clock, reset and the test controls share the middle channel, since
# they fan out to every partition and to every clock mux.
set core_ports {test_mode scan_en core_rst_n core_clk scan_clk}
place_row $core_ports Metal2 [expr {$core_channel_x + $channel / 2 - 4.8}] 2.4

# The top's own chains enter and leave under the west part of partition 3.
set chain_ports {}
foreach bit [lsort -integer [lmap name [bus_bits scan_in*] {
  scan [regsub {^scan_in\[} $name ""] %d
}]] {
  if {"scan_in\[$bit\]" in $placed} continue
  lappend chain_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
place_row $chain_ports Metal2 [expr {$row_west + 3 * $copy_pitch + $halo}] 0.96

# Command and record streams at the east end, in two layers to fit the
# channel.
set stream_ports [concat cmd_valid cmd_ready [bus_bits cmd_data*] rec_valid rec_ready [bus_bits rec_data*]]
place_row $stream_ports {Metal2 Metal4} [expr {$row_east + $halo}] 0.48

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the floorplan"
  }
}
