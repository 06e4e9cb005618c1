set block [ord::get_db_block]
set um [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]

# PARTITION JOINS
# The grid generator stops the core straps short of every partition. Each
# partition's TopMetal1 supply pin is drawn again as a strap a little longer
# than the partition, so that it overlaps the strap ends above and below.
set overlap [expr {round(5.0 * $um)}]
set layer [[[ord::get_db] getTech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "trg_lane"} continue
  set transform [$inst getTransform]
  foreach net {VDD VSS} {
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} continue
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        odb::dbSBox_create $swire $layer [$rect xMin] [expr {[$rect yMin] - $overlap}] \
          [$rect xMax] [expr {[$rect yMax] + $overlap}] STRIPE
      }
    }
  }
}

# SUPPLY CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}
