set block [ord::get_db_block]
set core [$block getCoreArea]

# MACRO LEGALITY
# Each macro must lie inside the core, on the manufacturing grid, clear of the other, and face the way planned.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro placement: $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro placement: $name is off the manufacturing grid"
  }
  set facing [dict get {RM_IHPSG13_2P_256x32_c2_bm_bist MX RM_IHPSG13_2P_256x16_c2_bm_bist R0} [[$inst getMaster] getName]]
  if {[$inst getOrient] ne $facing} {
    error "macro placement: $name is [$inst getOrient], planned $facing"
  }
  foreach {other x0 y0 x1 y1} $boxes {
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "macro placement: $name overlaps $other"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
puts "macro placement: [expr {[llength $boxes] / 5}] macros placed and legal"
