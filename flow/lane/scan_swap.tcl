set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOP SWAP
# Every plain flop becomes the scan flop of the same drive. Its scan data pin stays open until the chains are
# stitched after global placement, and its scan enable goes to the scan_en port at once.
set scan_masters {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_masters $master_name]} {
    continue
  }
  set scan_master [$db findMaster [dict get $scan_masters $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_masters [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0 || $swapped == 0} {
  error "scan swap: $swapped flops swapped, $left plain flops left"
}
puts "scan swap: $swapped flops replaced by scan flops"
