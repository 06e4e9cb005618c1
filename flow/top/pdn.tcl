set block [ord::get_db_block]
set um [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# PARTITION STRAPS
# The top's TopMetal1 straps repeat the partition's own supply pins, found on
# the westmost copy, so that every copy lands on them.
set first ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "trg_lane"} continue
  if {$first eq "" || [lindex [$inst getLocation] 0] < [lindex [$first getLocation] 0]} {
    set first $inst
  }
}
set strap {}
foreach net {VDD VSS} {
  set xs {}
  foreach mpin [[[$first getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
      lappend xs [$box xMin]
      dict set strap width [expr {([$box xMax] - [$box xMin]) / $um}]
    }
  }
  dict set strap $net [expr {[lindex [lsort -integer $xs] 0] / $um}]
}
set first_x [expr {[lindex [$first getLocation] 0] / $um}]
set pitch $::env(TOP_STRAP_PITCH)
set width [dict get $strap width]
set lane_offset [expr {fmod([dict get $strap VDD] + $width / 2, $pitch)}]
set offset [expr {fmod($first_x + $lane_offset, $pitch)}]
set spacing [expr {fmod([dict get $strap VSS] - [dict get $strap VDD] + $pitch, $pitch) - $width}]

# CORE GRID
define_pdn_grid -name top_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid top_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top_grid -layer TopMetal1 -width $width -pitch $pitch -offset $offset -spacing $spacing -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross them and
# the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 40.0 -offset 10.0 -spacing 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
