source [file dirname [info script]]/../reset_drivers.tcl
source [file dirname [info script]]/../reset_reach.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# INPUT PORT DIODES
# The top sees this partition through an abstract without antenna figures, so the top's wires to the input
# pins are never checked against the gates behind them. Each input net gets a diode at its pin.
set diode [$db findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set inst [odb::dbInst_create $block $diode port_diode_$name]
  [$inst findITerm A] connect $net
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 4000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr count
}
global_connect
detailed_placement
check_placement -verbose
puts "port diodes: $count placed"
