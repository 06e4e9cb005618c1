set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# SRAM PLACEMENT
# u_delay_lo lies on the south edge, flipped so that its pins on the lower edge face the logic to the north.
# u_delay_hi sits in the north-west corner unflipped, so its pins face south.
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set height [expr {[$master getHeight] / double($dbu)}]
  switch -glob -- [$master getName] {
    RM_IHPSG13_2P_256x32_* {
      place_macro -macro_name [$inst getName] -location [list $core_left $core_bottom] -orientation MX
    }
    RM_IHPSG13_2P_256x16_* {
      set y [expr {floor(($core_top - $height) * 200) / 200.0}]
      place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation R0
    }
    default {
      error "macro placement: no place planned for [$inst getName] ([$master getName])"
    }
  }
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 2} {
  error "macro placement: expected the two delay SRAMs, found $placed macros"
}

source $::env(LANE_DIR)/check_macros.tcl
