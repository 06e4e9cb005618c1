# REACH OF THE RESET NETS
# Switching neighbours can throw a long wire far from its driver however strong the driver is, and a
# glitch on an asynchronous reset clears registers. Every net of the reset cone (the nets into reset or
# set pins, and back from them through buffers, inverters and multiplexers to the registers and ports
# that start them, the test mode's select of the reset bypass included) therefore has a driver of eight
# times the unit strength and keeps each of its pins within RESET_REACH of its driver. Pins further
# away are taken in groups, each as wide as half the reach, and each group is fed through strong
# repeaters spread evenly from the driver to the group's centre. The nets that the layout tool's
# estimate found were of this kind at both levels: at the top the synchronized reset from the south edge
# to the band (1.1 mm), the test mode across all four partitions (4.2 mm) and a branch of the reset tree
# (fanout_trees.tcl), and in the partition leaf nets of the reset tree whose pins spread over 140 to
# 265 um behind drivers of eight times the unit strength.
set block [ord::get_db_block]
set db [ord::get_db]
set reach_um $::env(RESET_REACH)
set reach [expr {round($reach_um * [[$db getTech] getDbUnitsPerMicron])}]
set repeater_master [$db findMaster sg13g2_buf_8]

proc reach_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc reach_position {iterm} {
  return [reach_centre [[$iterm getInst] getBBox]]
}

proc reach_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# THE CONE
# A register without a reset has its reset pin on a tie cell, whose net is no part of the cone.
set cone [dict create]
set todo {}
foreach net [$block getNets] {
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      lappend todo $net
      break
    }
  }
}
while {[llength $todo] > 0} {
  set net [lindex $todo end]
  set todo [lrange $todo 0 end-1]
  if {[dict exists $cone [$net getName]]} continue
  dict set cone [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv|mux)} [[$inst getMaster] getName]]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend todo [$input getNet]
      }
    }
  }
}

# DRIVERS
# reset_drivers.tcl gave the nets into reset pins strong drivers. The buffers and inverters further up the
# cone, which the repairs chose, are sized up to eight times the unit strength as well: in the layout of
# the first outline of 53% a buffer of four times the unit strength between the reset multiplexer and the
# top of the reset tree drove 273 um, and the estimate found that net.
set sized 0
dict for {name net} $cone {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_(1|2|4)$} [[$inst getMaster] getName] - kind]} {
      $inst setDoNotTouch 0
      $inst swapMaster [$db findMaster sg13g2_${kind}_8]
      $inst setDoNotTouch 1
      $net setDoNotTouch 1
      incr sized
    }
  }
}
puts "reset reach: $sized buffers and inverters of the reset cone sized up to eight times the unit strength"

# REPEATERS
# The repeaters and their nets are held from later repairs, as the strong drivers are.
set added {}
set repeaters 0
set fed 0
dict for {name net} $cone {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [reach_position $iterm]
    }
  }
  if {$source eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [reach_centre [$bterm getBBox]]
      }
    }
  }
  if {$source eq ""} continue
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set position [reach_position $iterm]
    set distance [reach_distance $source $position]
    if {$distance > $reach} {
      lappend far [list {*}$position $iterm $distance]
    }
  }
  if {[llength $far] == 0} continue

  # Groups: the furthest pin left and every other pin within half the reach of it.
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set far [lsort -integer -decreasing -index 3 $far]
  while {[llength $far] > 0} {
    set first [lindex $far 0]
    set group {}
    set rest {}
    foreach pin $far {
      if {[reach_distance $first $pin] <= $reach / 2} {
        lappend group $pin
      } else {
        lappend rest $pin
      }
    }
    set far $rest
    set x [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / double([llength $group]))}]
    set steps [expr {int(ceil([reach_distance $source [list $x $y]] / double($reach)))}]
    set feed $net
    for {set step 1} {$step <= $steps} {incr step} {
      set repeater_name reset_reach_[incr repeaters]
      set repeater [odb::dbInst_create $block $repeater_master $repeater_name]
      set repeater_net [odb::dbNet_create $block ${repeater_name}_net]
      [$repeater findITerm A] connect $feed
      [$repeater findITerm X] connect $repeater_net
      $repeater setLocation \
        [expr {round([lindex $source 0] + ($x - [lindex $source 0]) * $step / double($steps))}] \
        [expr {round([lindex $source 1] + ($y - [lindex $source 1]) * $step / double($steps))}]
      $repeater setPlacementStatus PLACED
      lappend added $repeater $repeater_net
      set feed $repeater_net
    }
    foreach pin $group {
      set iterm [lindex $pin 2]
      set inst [$iterm getInst]
      set inst_held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $feed
      $inst setDoNotTouch $inst_held
      incr fed
    }
  }
  $net setDoNotTouch $held
}
foreach object $added {
  $object setDoNotTouch 1
}
global_connect
detailed_placement
puts "reset reach: [dict size $cone] nets in the reset cone, $fed pins further than $reach_um um fed through $repeaters repeaters"

# SPACE FOR THE WIRES THAT NO REPEATER CAN CUT
# Legalization can move a repeater away from its place, as at the top, where the partitions leave no row
# between the south edge and the band, so a repeater meant for the way over a partition lands at one of
# its ends and the synchronized resets and the test mode still run over a partition for about 1.1 mm.
# Each cone net that keeps a pin beyond the reach after legalization is routed with three times the
# spacing and twice the width of its layers, which cuts its coupling to the neighbours' wires.
create_ndr -name reset_space -spacing {*3} -width {*2}
set spaced {}
foreach net [concat [dict values $cone] [lmap {inst net} $added {set net}]] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [reach_position $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {$source eq "" && [$bterm getIoType] eq "INPUT"} {
      set source [reach_centre [$bterm getBBox]]
    }
  }
  if {$source eq ""} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [reach_distance $source [reach_position $iterm]] > $reach} {
      assign_ndr -ndr reset_space -net [$net getName]
      lappend spaced [$net getName]
      break
    }
  }
}
puts "reset reach: [llength $spaced] nets beyond the reach after legalization routed with wide spacing: $spaced"

# SIXTEEN TIMES THE UNIT STRENGTH ON THE WIDEST NETS
# Eight times the unit strength is not enough for a cone net whose pins span more than
# RESET_WIDE_SPAN (half the perimeter of their box): in the layout of release 1.3 the crosstalk
# estimate, with held nets counted, found the two upper levels of the core reset tree (pins over about
# 600 um) and the synchronized reset that runs 1.1 mm over a partition, and none of them with drivers of
# sixteen times the unit strength in a scratch session.
set wide_span [expr {round($::env(RESET_WIDE_SPAN) * [[$db getTech] getDbUnitsPerMicron])}]
set widened {}
foreach net [concat [dict values $cone] [lmap {inst net} $added {set net}]] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
  set xs {}
  set ys {}
  set driver ""
  foreach iterm [$net getITerms] {
    lassign [reach_position $iterm] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [reach_centre [$bterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  if {$driver eq "" || [llength $xs] < 2} continue
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $wide_span || ![regexp {^sg13g2_(buf|inv)_(8)$} [[$driver getMaster] getName] - kind]} continue
  $driver setDoNotTouch 0
  $driver swapMaster [$db findMaster sg13g2_${kind}_16]
  $driver setDoNotTouch 1
  lappend widened [$driver getName]
}
global_connect
detailed_placement
puts "reset reach: [llength $widened] drivers of cone nets wider than $::env(RESET_WIDE_SPAN) um sized up to sixteen times the unit strength: $widened"
