set block [ord::get_db_block]
set um [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]

# CLOCK DOMAINS
source [file dirname [info script]]/clock_root.tcl
set domains {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SCD] getNet] ne "NULL"} continue
  dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}

# CHAIN COUNT
# Chains are shared out over the domains by size, at least one each, and
# none may pass the length limit.
set chain_count $::env(TOP_SCAN_CHAINS)
set max_length $::env(TOP_SCAN_MAX_LENGTH)
set total 0
dict for {root flops} $domains {
  incr total [llength $flops]
}
if {[dict size $domains] > $chain_count} {
  error "[dict size $domains] clock domains for $chain_count chains"
}
set shares {}
set left $chain_count
set domain_names [lsort [dict keys $domains]]
foreach root $domain_names {
  set size [llength [dict get $domains $root]]
  set share [expr {max(1, int(round(double($size) * $chain_count / $total)))}]
  set share [expr {min($share, $left - ([llength $domain_names] - [dict size $shares] - 1))}]
  dict set shares $root $share
  incr left -$share
}
dict set shares [lindex $domain_names end] [expr {[dict get $shares [lindex $domain_names end]] + $left}]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# CHAIN ORDER
# Each domain is cut into strips of equal count from west to east, and each
# strip is walked from flop to nearest flop, starting from the south.
set bit $::env(TOP_SCAN_FIRST_BIT)
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-8s %-30s %s" chain flops domain "scan_in to scan_out"]
foreach root $domain_names {
  set flops [lsort -real -index 1 [lmap inst [dict get $domains $root] {
    list $inst {*}[center $inst]
  }]]
  set share [dict get $shares $root]
  set length [expr {int(ceil(double([llength $flops]) / $share))}]
  if {$length > $max_length} {
    error "domain $root needs chains of $length flops, over $max_length"
  }
  for {set index 0} {$index < $share} {incr index} {
    set strip [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
    if {[llength $strip] == 0} {
      error "chain $bit of domain $root would be empty"
    }
    set strip [lsort -real -index 2 $strip]
    set order [list [lindex $strip 0]]
    set rest [lrange $strip 1 end]
    while {[llength $rest] > 0} {
      lassign [lindex $order end] last x y
      set best 0
      set best_distance Inf
      set position 0
      foreach candidate $rest {
        set distance [expr {abs([lindex $candidate 1] - $x) + abs([lindex $candidate 2] - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $position
        }
        incr position
      }
      lappend order [lindex $rest $best]
      set rest [lreplace $rest $best $best]
    }

    # STITCH
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$bit"]
      $scan_in connect $previous
    }
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SCD] connect $previous
      set previous [net_of [$inst findITerm Q] "scan_chain_${bit}_[$inst getId]"]
    }
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tied getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
    puts $report [format "%-6d %-8d %-30s %s to %s" $bit [llength $order] $root \
      [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
    incr bit
  }
}
close $report
puts "scan stitch: $total flops on $chain_count chains"

source [file dirname [info script]]/scan_check.tcl
