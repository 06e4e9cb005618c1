set block [ord::get_db_block]

# PLACEMENT ROWS
# The partitions and SRAMs cut the rows. Row pieces that lie wholly inside a
# halo blockage go too, because no strap reaches their rails in the channels
# between partitions.
cut_rows -row_min_width 10 -halo_width_y 4
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      odb::dbRow_destroy $row
      break
    }
  }
}
