set block [ord::get_db_block]
set db [ord::get_db]
set leaf_fanout $::env(LANE_SCAN_ENABLE_FANOUT)
set branch_fanout 4

# SCAN ENABLE LOADS
# After port buffering every SCE pin of the scan flops hangs on the net behind the scan_en port buffer. The
# clock gates' SCE pins may sit behind buffers and inverter pairs that synthesis put on that net. Those
# cells are taken out, so that the tree below reaches every SCE pin.
set port_net [[$block findBTerm scan_en] getNet]
set port_loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $port_loads] != 1} {
  error "scan enable tree: scan_en drives [llength $port_loads] pins, expected its port buffer alone"
}
set root [[[lindex $port_loads 0] getInst] findITerm X]
if {$root eq "NULL"} {
  error "scan enable tree: scan_en has no port buffer"
}
set root [$root getNet]

proc lane_buffer_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
        return ""
      }
      return [[$inst findITerm A] getNet]
    }
  }
  return ""
}

set removed {}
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
  set hops 0
  set inversions 0
  while {$net ne $root} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
        incr inversions
      }
    }
    set net [lane_buffer_input $net]
    if {$net eq "" || [incr hops] > 16} {
      error "scan enable tree: [$inst getName]/SCE is not driven from scan_en through buffers"
    }
  }
  if {$inversions % 2} {
    error "scan enable tree: [$inst getName]/SCE sees scan_en inverted"
  }
  if {[$pin getNet] ne $root} {
    $pin disconnect
    $pin connect $root
  }
  set box [$inst getBBox]
  lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
}

# Buffers left with no load go, from the leaves up.
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
    if {$out eq "NULL" || [llength [$out getITerms]] != 1 || [llength [$out getBTerms]] != 0} continue
    set net [[$inst findITerm A] getNet]
    set hops 0
    while {$net ne "" && $net ne "NULL" && $net ne $root && [incr hops] < 16} {
      set net [lane_buffer_input $net]
    }
    if {$net eq $root} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      set again 1
    }
  }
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
puts "scan enable tree: [llength $removed] synthesis buffers removed, $level levels, buffers per level from the flops up: $counts, [llength $sinks] driven by [$root getName]"
