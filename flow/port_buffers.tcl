# PORT BUFFERS AT THE PINS
# A timing view models an input by its pin's own load, so the wire from a pin to a distant first cell is
# seen by flat timing and not by the view. Every input whose nearest load lies more than the reach
# (PORT_BUFFER_REACH, in um) from its pin gets a buffer next to the pin, kept there, and the long wire
# moves behind it. With a reach of zero every input is buffered, because a repair cell that sits at the
# pin now can be moved by a later repair.
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set reach $::env(PORT_BUFFER_REACH)
set inward 3.0
set buffered 0

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set name [$bterm getName]
  set skipped 0
  foreach pattern $::env(PORT_BUFFER_SKIP) {
    if {[string match $pattern $name]} {
      set skipped 1
    }
  }
  set net [$bterm getNet]
  if {$skipped || $net eq "NULL"} continue

  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]
  set nearest 1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found load_x load_y
    if {!$found} continue
    set nearest [expr {min($nearest, abs($load_x / $um - $x) + abs($load_y / $um - $y))}]
  }
  if {$reach > 0.0 && $nearest <= $reach} continue

  # Inside the die by a few microns from whichever edge the pin is on.
  if {[$box yMin] <= [$die yMin]} {
    set y [expr {$y + $inward}]
  } elseif {[$box yMax] >= [$die yMax]} {
    set y [expr {$y - $inward}]
  } elseif {[$box xMin] <= [$die xMin]} {
    set x [expr {$x + $inward}]
  } else {
    set x [expr {$x - $inward}]
  }
  regsub -all {[^A-Za-z0-9]+} $name _ clean
  set clean [string trimright $clean _]
  set added [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
    -buffer_name port_buffer_$clean -net_name port_buffered_$clean -location [list $x $y]]
  set_dont_touch [get_cells [$added getName]]
  incr buffered
}
puts "port buffers: $buffered inputs buffered at their pins"
