set block [ord::get_db_block]
set db [ord::get_db]

# HIGH FANOUT NETS
# The scan enable and the core resets each reach thousands of pins. The
# reset trees' leaves are strong and drive fewer pins, because switching
# neighbours could flip a longer leaf net of a weaker buffer, and a glitch on
# a reset clears registers. For the same reason no wire of a reset tree runs
# further than RESET_REACH from its driver to a pin: repeaters cut the
# longer ones (the branch nets across the top reached 1.4 mm in signoff-6).
# Left to the repair they become long buffer chains (the top's first
# placement lost 2.62 ns of recovery on the reset, and the partition of
# release 1.4 had chains of ten buffers whose leaf nets spread over
# 265 um), so each gets a tree by location here, before the repair of the
# placed design. The roots are the nets of the ports in TREE_PORTS, the
# outputs of the cells that RESET_TREE_DRIVERS names, and every net with at
# least RESET_TREE_PINS reset or set pins (0 for none). Synthesis drives the
# partition's core reset pins from one inverter, behind logic that also uses
# the reset, so that net is the root there.
proc tree_roots {} {
  set block [ord::get_db_block]
  set roots {}
  foreach port $::env(TREE_PORTS) {
    lappend roots [list [[$block findBTerm $port] getNet] plain]
  }
  foreach inst [$block getInsts] {
    set driver 0
    foreach pattern $::env(RESET_TREE_DRIVERS) {
      if {[string match $pattern [$inst getName]]} {
        set driver 1
      }
    }
    if {!$driver} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend roots [list [$iterm getNet] reset]
      }
    }
  }
  if {$::env(RESET_TREE_PINS) > 0} {
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND CLOCK} || [lsearch -exact -index 0 $roots $net] >= 0} continue
      set pins 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {RESET_B SET_B}} {
          incr pins
        }
      }
      if {$pins >= $::env(RESET_TREE_PINS)} {
        lappend roots [list $net reset]
      }
    }
  }
  return $roots
}

# Buffers already on a net are taken out, so that every load hangs on the
# root net again.
proc collapse_buffers {root} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach iterm [$root getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm X]
      set net [$output getNet]
      set loads {}
      if {$net ne "NULL"} {
        foreach load [$net getITerms] {
          if {$load ne $output} {
            lappend loads $load
          }
        }
        if {[llength [$net getBTerms]] > 0} continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      foreach load $loads {
        $load connect $root
      }
      incr removed
      set again 1
      break
    }
  }
  return $removed
}

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most the given size, cut across the longer side in proportion
# to the groups on each side.
proc split_groups {sinks size} {
  set count [llength $sinks]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $sinks]
  set cut [expr {round($count * ($groups / 2) / double($groups))}]
  return [concat [split_groups [lrange $sorted 0 $cut-1] $size] [split_groups [lrange $sorted $cut end] $size]]
}

# TREES
# Each level puts one buffer at the middle of every group and moves the
# group's pins onto that buffer's own net. The net takes the buffer's name
# with _net added, since a netlist can't give a cell and a wire one name.
# Buffers and nets are marked dont_touch, because the repairs would
# otherwise rebuild the trees.
set leaf_fanout $::env(TREE_LEAF_FANOUT)
set branch_fanout $::env(TREE_BRANCH_FANOUT)
set um [[[ord::get_db] getTech] getDbUnitsPerMicron]
set reach [expr {round($::env(RESET_REACH) * $um)}]
set tree_index 0
foreach entry [tree_roots] {
  lassign $entry root kind
  set reset [expr {$kind eq "reset"}]
  set repeaters 0
  set removed [collapse_buffers $root]
  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list {*}[center $iterm] $iterm]
    }
  }
  set root_name [$root getName]
  if {[llength $sinks] <= $leaf_fanout} {
    puts "fanout tree: $root_name has [llength $sinks] loads and keeps none"
    continue
  }
  set loads [llength $sinks]
  set level 0
  set fanout [expr {$reset ? $::env(RESET_LEAF_FANOUT) : $leaf_fanout}]
  set counts {}
  set tree {}
  while {[llength $sinks] > $branch_fanout} {
    set master [$db findMaster [expr {$level || $reset ? "sg13g2_buf_8" : "sg13g2_buf_4"}]]
    set next {}
    set index 0
    foreach group [split_groups $sinks $fanout] {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
      set name fanout_tree_${tree_index}_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      foreach sink $group {
        set pin [lindex $sink 2]
        $pin disconnect
        set feed $net
        if {$reset} {
          # A reset tree's pin further than its reach from the group's buffer
          # is fed through repeaters spread evenly on the way to it.
          set distance [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}]
          set steps [expr {int(ceil($distance / double($reach)))}]
          for {set step 1} {$step < $steps} {incr step} {
            set repeater_name ${name}_reach_[incr repeaters]
            set repeater [odb::dbInst_create $block $master $repeater_name]
            set repeater_net [odb::dbNet_create $block ${repeater_name}_net]
            [$repeater findITerm A] connect $feed
            [$repeater findITerm X] connect $repeater_net
            $repeater setLocation \
              [expr {round($x + ([lindex $sink 0] - $x) * $step / double($steps))}] \
              [expr {round($y + ([lindex $sink 1] - $y) * $step / double($steps))}]
            $repeater setPlacementStatus PLACED
            lappend tree $repeater $repeater_net
            set feed $repeater_net
          }
        }
        $pin connect $feed
      }
      [$buffer findITerm A] connect $root
      [$buffer findITerm X] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend tree $buffer $net
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
    }
    lappend counts $index
    set sinks $next
    set fanout $branch_fanout
    incr level
  }
  foreach {buffer net} $tree {
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
  }
  puts "fanout tree $tree_index: $root_name, $loads loads, $removed buffers taken out, $level levels, buffers per level from the loads up: $counts, $repeaters repeaters"
  incr tree_index
}
