set block [ord::get_db_block]
set db [ord::get_db]
set leaf_fanout $::env(LANE_SCAN_ENABLE_FANOUT)
set branch_fanout 4

# SCAN ENABLE LOADS
# After port buffering every SCE pin hangs on the net behind the scan_en port buffer.
set root ""
set sinks {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "scan enable tree: [$inst getName]/SCE is not connected"
  }
  if {$root eq ""} {
    set root $net
  } elseif {$net ne $root} {
    error "scan enable tree: SCE pins lie on [$root getName] and [$net getName]"
  }
  set box [$inst getBBox]
  lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
}
if {![llength $sinks]} {
  error "scan enable tree: no scan flops"
}

# Groups of at most the given size, cut across the longer side in proportion to the groups on each side.
proc lane_split {sinks size} {
  set count [llength $sinks]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $sinks]
  set cut [expr {round($count * ($groups / 2) / double($groups))}]
  return [concat [lane_split [lrange $sorted 0 $cut-1] $size] [lane_split [lrange $sorted $cut end] $size]]
}

# TREE
# Each level places one buffer at the middle of every group and moves the group's pins onto the buffer's
# own net. Buffers and nets are marked dont_touch once the tree is whole, because the repairs would
# otherwise rebuild it.
set level 0
set tree {}
set fanout $leaf_fanout
set counts {}
while {[llength $sinks] > $branch_fanout} {
  set master [$db findMaster [expr {$level ? "sg13g2_buf_8" : "sg13g2_buf_4"}]]
  set next {}
  set index 0
  foreach group [lane_split $sinks $fanout] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
    set buffer [odb::dbInst_create $block $master scan_en_tree_${level}_$index]
    set net [odb::dbNet_create $block scan_en_branch_${level}_$index]
    foreach sink $group {
      set pin [lindex $sink 2]
      $pin disconnect
      $pin connect $net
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
puts "scan enable tree: $level levels, buffers per level from the flops up: $counts, [llength $sinks] driven by [$root getName]"
