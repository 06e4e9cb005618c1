set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every plain flop of the top becomes its scan twin with the same name and
# connections, and its scan enable on scan_en. Synchronizer stages stay plain
# flops, so that no chain passes through a first stage.
set scan_enable [[$block findBTerm scan_en] getNet]
set plain {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_dfrbpq?_[12]$} [[$inst getMaster] getName]]} continue
  if {[string match *u_stage* [$inst getName]]} continue
  lappend plain $inst
}

foreach inst $plain {
  set name [$inst getName]
  set scan_master [$db findMaster sg13g2_s[string range [[$inst getMaster] getName] 7 end]]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
}
puts "scan swap: [llength $plain] flops"
