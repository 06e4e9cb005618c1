set block [ord::get_db_block]
set db [ord::get_db]
set um [expr {double([$block getDbUnitsPerMicron])}]
set diode_master [$db findMaster sg13g2_antennanp]

# PARTITION DIODES
# The partition's abstract states no gate area on its pins, so the router's
# antenna check can't see wires into it, nor the partition's own drivers on
# wires out of it. One diode goes next to every partition input pin, and one
# next to every top gate that a partition output drives. The placer then
# moves each to the nearest free site.
# The fanout trees keep their nets dont_touch, so that mark is lifted while
# a diode is connected.
proc place_diode {net x y name} {
  set diode [odb::dbInst_create $::block $::diode_master $name]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  $diode setLocation [expr {round($x)}] [expr {round($y)}]
  $diode setPlacementStatus PLACED
  return $diode
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set inputs 0
set loads 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "trg_lane"} continue
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [string map {[ _ ] {}} [[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal]} {
      # Just outside the partition edge that holds the pin, past the halo on
      # the north side.
      lassign [box_center [$iterm getBBox]] x y
      if {$y < ([$outline yMin] + [$outline yMax]) / 2} {
        set y [expr {[$outline yMin] - 4.0 * $um}]
      } else {
        set y [expr {[$outline yMax] + 22.0 * $um}]
      }
      place_diode $net $x $y "partition_diode_[$inst getName]_$pin"
      incr inputs
      continue
    }
    if {![$iterm isOutputSignal]} continue
    set index 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      if {[[$load_inst getMaster] isBlock]} continue
      lassign [box_center [$load_inst getBBox]] x y
      place_diode $net $x $y "partition_diode_[$inst getName]_${pin}_$index"
      incr index
      incr loads
    }
  }
}
puts "partition diodes: $inputs at partition inputs, $loads at gates that partitions drive"
