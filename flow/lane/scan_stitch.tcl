set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(LANE_SCAN_CHAINS)
set chain_limit $::env(LANE_SCAN_MAX_LENGTH)

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc lane_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set clock_input [[$driver getInst] findITerm CLK]
    if {$clock_input ne "NULL"} {
      set net [$clock_input getNet]
      continue
    }
    set inputs [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# SCAN FLOPS BY DOMAIN
# A synchronizer's first stage is always followed by its own second stage, so no chain ends on it and
# the first stage feeds only the next flop.
set units {lane_clk {} core_clk {}}
set second_stages {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [string match *u_stage1 [$inst getName]]} {
    set second [$block findInst [string range [$inst getName] 0 end-1]2]
    if {$second eq "NULL"} {
      error "scan stitch: [$inst getName] has no second stage"
    }
    dict set second_stages [$second getName] $inst
  }
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [dict exists $second_stages [$inst getName]]} {
    continue
  }
  set root [lane_clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $units $root]} {
    error "scan stitch: [$inst getName] is clocked from '$root'"
  }
  set members [list $inst]
  if {[string match *u_stage1 [$inst getName]]} {
    lappend members [$block findInst [string range [$inst getName] 0 end-1]2]
  }
  lassign [$inst getLocation] x y
  dict lappend units $root [list $x $y $members]
}

# CHAIN ORDER
# Flops are taken in bands 20 um high, west to east and back again, and each domain's order is cut into
# chains of equal length. The lane domain takes the first chains.
set band [expr {20 * $dbu}]
proc lane_snake {units band} {
  set keyed [lmap unit $units {
    lassign $unit x y
    set row [expr {$y / $band}]
    list $row [expr {$row % 2 ? -$x : $x}] [lindex $unit 2]
  }]
  set order {}
  foreach unit [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}
set lane_order [lane_snake [dict get $units lane_clk] $band]
set core_order [lane_snake [dict get $units core_clk] $band]
set lane_chains [expr {max(1, int(ceil([llength $lane_order] / double($chain_limit))))}]
set core_chains [expr {$chain_count - $lane_chains}]

# A window receiver is a lane FIFO crossing flop whose clock pin carries the test clock window as clock
# uncertainty in the shift constraints. No chain starts on one: the scan input's path into its first flop
# would take the window, which the partition's timing views do not carry at the port.
proc lane_window_receiver {name} {
  return [regexp {^u_lane_fifo\.(read_word|g_pointer_sync[^.]*\.u_(write|read)_sync\.u_stage1|u_(overflow|acknowledge)_sync\.u_stage1)} $name]
}

proc lane_cut {order parts} {
  set chains {}
  set size [expr {int(ceil([llength $order] / double($parts)))}]
  for {set part 0} {$part < $parts} {incr part} {
    set chain [lrange $order [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    if {[lane_window_receiver [[lindex $chain 0] getName]]} {
      set moved -1
      for {set position 1} {$position < [llength $chain] - 1} {incr position} {
        set name [[lindex $chain $position] getName]
        if {![lane_window_receiver $name] && ![string match *u_stage1 $name] && ![string match *u_stage2 $name]} {
          set moved $position
          break
        }
      }
      if {$moved < 0} {
        error "scan stitch: a chain starts on the window receiver [[lindex $chain 0] getName] and has no flop to put ahead of it"
      }
      set first [lindex $chain $moved]
      puts "scan stitch: a chain starts on [$first getName] in place of the window receiver [[lindex $chain 0] getName]"
      set chain [linsert [lreplace $chain $moved $moved] 0 $first]
    }
    set last [lindex $chain end]
    if {[string match *u_stage1 [$last getName]]} {
      error "scan stitch: chain cut after a synchronizer's first stage"
    }
    lappend chains $chain
  }
  return $chains
}
set chains [concat [lane_cut $lane_order $lane_chains] [lane_cut $core_order $core_chains]]

# A port buffer between a scan port and its chain, placed at the pin. An input port keeps its net and the
# buffer drives the given net. An output port leaves its tie net and the buffer reads the given net.
# The buffer is marked dont_touch, because the setup repair otherwise removes the input ones and leaves
# the port wired straight to the first flop of the chain.
proc lane_port_buffer {block bterm net name} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${name}_buffer]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect [$bterm getNet]
    [$buffer findITerm X] connect $net
  } else {
    $bterm disconnect
    set port_net [odb::dbNet_create $block ${name}_port]
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
  }
  set core [$block getCoreArea]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 10000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}

# STITCHING
# scan_out is tied low in the RTL, so each port leaves its tie net and takes the last flop of its chain
# through a buffer.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  if {[llength $chain] > $chain_limit || [llength $chain] == 0} {
    error "scan stitch: chain $index has [llength $chain] flops"
  }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in_$index"]
  }
  set net [odb::dbNet_create $block "scan_in_${index}_buffered"]
  lane_port_buffer $block $scan_in $net scan_in_$index
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $net
    }
  }
  lane_port_buffer $block $scan_out $net scan_out_$index
  set domain [expr {$index < $lane_chains ? "lane_clk" : "core_clk"}]
  puts $report "$index $domain [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  incr index
}
close $report

# TIE CELLS LEFT IDLE
# The tie cells and buffers that held scan_out low now drive nothing.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {![llength $outputs]} {
      continue
    }
    set used 0
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

# CHECK
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [[$inst findITerm SCD] getNet] eq "NULL"} {
    error "scan stitch: [$inst getName] is on no chain"
  }
}
puts "scan stitch: [llength $chains] chains, $lane_chains on lane_clk, lengths [lmap chain $chains { llength $chain }]"

source $::env(LANE_DIR)/check_constraints.tcl

# TIMING AFTER STITCHING
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
