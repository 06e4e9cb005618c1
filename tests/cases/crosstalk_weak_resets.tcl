# Bad input of the crosstalk check: a copy of the partition's final database in which the drivers of its
# longest reset tree nets are cut down to the unit strength and those nets are routed again. Switching
# neighbours can then throw them, and the check must fail. Reads CROSSTALK_FAULT_IN and
# CROSSTALK_FAULT_SDC and writes CROSSTALK_FAULT_OUT.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(CROSSTALK_FAULT_IN)
read_sdc $::env(CROSSTALK_FAULT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set count $::env(CROSSTALK_FAULT_NETS)

# The longest nets of the reset trees (nets that reach a reset or set pin through buffers and inverters
# alone) that a buffer or inverter drives.
set tree {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      dict set tree [$net getName] 1
      break
    }
  }
}
set frontier [dict keys $tree]
while {[llength $frontier]} {
  set next {}
  foreach name $frontier {
    foreach iterm [[$block findNet $name] getITerms] {
      if {![$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} continue
      set above [[[$iterm getInst] findITerm A] getNet]
      if {$above eq "NULL" || [$above getSigType] in {POWER GROUND CLOCK} || [dict exists $tree [$above getName]]} continue
      dict set tree [$above getName] 1
      lappend next [$above getName]
    }
  }
  set frontier $next
}
set candidates {}
foreach name [dict keys $tree] {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$net getWire] eq "NULL"} continue
  lappend candidates [list [[$net getWire] getLength] $net $driver]
}
set chosen [lrange [lsort -integer -decreasing -index 0 $candidates] 0 $count-1]
if {[llength $chosen] < $count} {
  error "crosstalk fault: [llength $chosen] reset tree nets found, $count asked"
}

# Each driver becomes the unit-strength cell of its kind, and every net on it is routed again.
global_route -start_incremental
foreach item $chosen {
  lassign $item length net driver
  set kind [lindex [split [[$driver getMaster] getName] _] 1]
  $driver setDoNotTouch 0
  $driver swapMaster [$db findMaster sg13g2_${kind}_1]
  foreach iterm [$driver getITerms] {
    set touched [$iterm getNet]
    if {$touched ne "NULL" && [$touched getSigType] eq "SIGNAL" && [$touched getWire] ne "NULL"} {
      odb::dbWire_destroy [$touched getWire]
    }
  }
}
detailed_placement
global_route -end_incremental
detailed_route -droute_end_iter 20
puts "crosstalk fault: [llength $chosen] reset tree drivers cut down to the unit strength, from [format %.0f [expr {[lindex $chosen 0 0] / 1000.0}]] um down to [format %.0f [expr {[lindex $chosen end 0] / 1000.0}]] um of wire"
write_db $::env(CROSSTALK_FAULT_OUT)
