# DRIVERS OF RESET NETS AND BLOCK INPUTS
# A glitch on an asynchronous reset clears registers, and one on an input of an SRAM or a partition can
# corrupt an access, so these nets must not be thrown by switching neighbours. Each net that reaches a
# reset or set pin, or an input of an SRAM or a partition, gets a driver of eight times the unit strength:
# a weaker buffer or inverter is sized up in place, and any other driver gets a strong buffer beside it.
# So does each net further up a reset tree, which reaches the reset pins through buffers and inverters:
# the layout tool's crosstalk estimate counts those nets as well (with the leaves alone, a partition kept
# tree nets of up to 517 um behind buffers of one to four times the unit strength, and one was found).
# Tie cells, clock multiplexers and clock pins are left, and so are the lane inputs' port buffers, whose
# delays are budgeted. Cells and nets are kept dont_touch, so that later repairs neither size the drivers
# down nor hang weak buffers on the nets (drivers of four times the unit strength still left two nets
# that could be flipped).
set block [ord::get_db_block]
set db [ord::get_db]
set strong {sg13g2_buf_1 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8 sg13g2_inv_1 sg13g2_inv_8 sg13g2_inv_2 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_8}
set sized 0
set buffered 0
set index 0

proc guarded_load {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {$pin in {RESET_B SET_B}} {
    return 1
  }
  return [expr {[$master isBlock] && [$iterm isInputSignal] && ![string match -nocase *clk* $pin]}]
}

# The lane inputs keep their port buffers, because their delays to the capture flops are budgeted.
proc lane_port_buffer {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[regexp {^lane[0-9]*_(data|frame|sync)} [$bterm getName]]} {
        return 1
      }
    }
  }
  return 0
}

# RESET TREES
# The nets that reach a reset or set pin through buffers and inverters alone, found from the leaves up.
proc reset_pin {iterm} {
  return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {RESET_B SET_B}}]
}
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
  foreach iterm [$net getITerms] {
    if {[reset_pin $iterm]} {
      dict set tree_nets [$net getName] 1
      break
    }
  }
}
set frontier [dict keys $tree_nets]
while {[llength $frontier]} {
  set next {}
  foreach name $frontier {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} continue
      # A strong buffer that an earlier pass put beside its driver ends the climb: the net above it is a
      # stub between two cells.
      if {[string match guard_buffer_* [$inst getName]]} continue
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
      set above [$input getNet]
      if {[$above getSigType] in {POWER GROUND CLOCK} || [dict exists $tree_nets [$above getName]]} continue
      dict set tree_nets [$above getName] 1
      lappend next [$above getName]
    }
  }
  set frontier $next
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
  set driver ""
  set loads {}
  set guarded [dict exists $tree_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
      incr guarded [guarded_load $iterm]
    }
  }
  if {$guarded == 0 || $driver eq "" || [llength [$net getBTerms]] > 0} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master] || [string match sg13g2_mux* $master]} continue

  # A lane input's port buffer and its net are held as they are. A repair buffer on some bits of a lane
  # and not on others widened the pin-to-flop spread by about 0.1 ns.
  if {[lane_port_buffer $inst]} {
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    continue
  }

  # A driver that another step placed by hand and holds (the scan input delays at the top) stays as it is.
  # Only the driver counts: a held load, such as a buffer that this script has already sized on the net
  # below, leaves the net's own driver to be sized (with loads counted, 186 of the partition's reset nets
  # kept drivers of one or two times the unit strength, up to 261 um long, and the crosstalk estimate
  # found one of them).
  if {[$inst isDoNotTouch]} {
    continue
  }
  if {[dict exists $strong $master]} {
    $inst swapMaster [$db findMaster [dict get $strong $master]]
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    incr sized
    continue
  }
  if {[regexp {^sg13g2_(buf|inv)_(8|16)$} $master]} {
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    continue
  }

  # Any other driver (a flop, a gate or a delay cell) gets a buffer beside it, which drives the wire.
  set box [$inst getBBox]
  set x [expr {[$box xMax]}]
  set y [expr {[$box yMin]}]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] guard_buffer_$index]
  set buffered_net [odb::dbNet_create $block guard_net_$index]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $buffered_net setDoNotTouch 1
  incr buffered
  incr index
}
global_connect
detailed_placement
puts "reset and block input drivers: $sized sized up, $buffered buffered"
