# CLOCK GATES AT THEIR FLOPS
# Each integrated clock gate moves to the centre of the flops that it clocks, so that the tree under it
# stays short, and the rows are legalized again.
set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  if {$sinks == 0} {
    error "clock gate [$inst getName] clocks no flop"
  }
  set box [$inst getBBox]
  $inst setLocation [expr {round($sum_x / $sinks - [$box getDX] / 2.0)}] [expr {round($sum_y / $sinks - [$box getDY] / 2.0)}]
  incr gates
}
detailed_placement
puts "clock gates: $gates placed at their flops"
