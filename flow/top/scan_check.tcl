source [file dirname [info script]]/clock_root.tcl
set block [ord::get_db_block]
set first_bit $::env(TOP_SCAN_FIRST_BIT)
set chain_count $::env(TOP_SCAN_CHAINS)
set max_length $::env(TOP_SCAN_MAX_LENGTH)

# CHAIN WALK
# Each chain is followed from its scan_in port through the SCD and Q pins of
# its flops until it reaches its scan_out port. Buffers and inverters that
# the repairs put on the way are looked through, up to 16 levels deep, since a Q
# net also carries the flop's own functional loads.
proc chain_loads {net bit} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$bit\]"} {
          lappend found [list end $bterm]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set failures {}
set lengths {}
set checked 0
for {set bit $first_bit} {$bit < $first_bit + $chain_count} {incr bit} {
  set port [$block findBTerm "scan_in\[$bit\]"]
  set end_port [$block findBTerm "scan_out\[$bit\]"]
  if {$port eq "NULL" || $end_port eq "NULL"} {
    lappend failures "chain $bit: the netlist has no scan_in\[$bit\] or scan_out\[$bit\]"
    continue
  }
  set net [$port getNet]
  set flops {}
  set roots {}
  set ended 0
  for {set step 0} {$step <= $max_length + 1 && $net ne "NULL"} {incr step} {
    set loads [chain_loads $net $bit]
    if {[llength $loads] != 1} {
      lappend failures "chain $bit: net [$net getName] leads to [llength $loads] chain loads after [llength $flops] flops"
      break
    }
    lassign [lindex $loads 0] kind inst
    if {$kind eq "end"} {
      set ended 1
      break
    }
    lappend flops $inst
    dict set roots [clock_root [$inst findITerm CLK]] 1
    if {[string match *u_stage* [$inst getName]]} {
      lappend failures "chain $bit: synchronizer stage [$inst getName] is on the chain"
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {!$ended} {
    lappend failures "chain $bit: does not reach scan_out\[$bit\]"
  }
  if {[llength $flops] > $max_length} {
    lappend failures "chain $bit: [llength $flops] flops, over $max_length"
  }
  if {[dict size $roots] != 1} {
    lappend failures "chain $bit: crosses clock roots [dict keys $roots]"
  }
  lappend lengths [list $bit [llength $flops] [lindex [dict keys $roots] 0]]
  incr checked [llength $flops]
}

# Every scan flop must sit on exactly one chain.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$checked != $scan_flops} {
  lappend failures "chains hold $checked flops, the design has $scan_flops scan flops"
}

# REPORT
if {[info exists ::top_scan_report]} {
  set path $::top_scan_report
} else {
  set path $::env(REPORTS_DIR)/scan_check.txt
}
set report [open $path w]
puts $report [format "%-6s %-8s %s" chain flops domain]
foreach entry $lengths {
  puts $report [format "%-6d %-8d %s" {*}$entry]
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
if {[llength $failures] > 0} {
  error "scan check: [join $failures {; }]"
}
set sizes [lmap entry $lengths {lindex $entry 1}]
puts "scan check: $checked flops on [llength $lengths] chains of [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] flops"
