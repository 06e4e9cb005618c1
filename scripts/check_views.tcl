set floor 0.005 ;# ns
set share 0.01 ;# of the flat path's delay
set failures 0

proc report_item {name passed detail} {
  global failures
  puts [format "%-4s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

# Ports compared at each level, by group. The partition's write data bits 16 to 31 are never read, so they
# must stay untimed on both sides.
set port_groups {
  trg_lane {
    window {lane_data[*] lane_frame lane_sync}
    stream {hit_* sum_* cfg_*}
    scan {scan_in[*] scan_out[*]}
  }
  trg_top {
    window {lane*_data[*] lane*_frame lane*_sync}
    stream {cmd_* rec_*}
    scan {scan_in[*] scan_out[*]}
  }
}
set unread {}
for {set bit 16} {$bit < 32} {incr bit} {
  lappend unread "cfg_wdata\[$bit\]"
}

# COMPARISON
# Run from tclsh, the script only compares the rows that the timing sessions wrote. CHECK_VIEWS_PAIRS holds
# a name, the view's rows and the flat rows for each level, mode and corner.
if {[info commands read_verilog] eq ""} {
  proc read_rows {file} {
    if {![file exists $file]} {
      error "no rows in $file"
    }
    set stream [open $file]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    set rows {}
    foreach line $lines {
      if {[llength $line] != 6 || [lindex $line 2] ni {setup hold}} {
        error "unreadable row '$line' in $file"
      }
      lassign $line group port side clock slack base
      dict set rows "$port $side" [list $group $clock $slack $base]
    }
    if {![dict size $rows]} {
      error "no rows in $file"
    }
    return $rows
  }

  set table [open $::env(CHECK_VIEWS_TABLE) w]
  puts $table [format "%-24s %-16s %-5s %-10s %10s %10s %10s %8s" name port side clock flat view difference allowed]
  foreach {name view_file flat_file} $::env(CHECK_VIEWS_PAIRS) {
    if {[catch {
      set view [read_rows $view_file]
      set flat [read_rows $flat_file]
    } message]} {
      report_item $name 0 $message
      continue
    }

    # Each port side of the flat rows against the view's, collected by port group.
    set results {}
    set untimed {}
    foreach key [lsort -dictionary [dict keys $flat]] {
      lassign [dict get $flat $key] group flat_clock flat_slack base
      lassign $key port side
      if {![dict exists $view $key]} {
        lappend untimed "$port $side (not in the view's rows)"
        continue
      }
      lassign [dict get $view $key] view_group view_clock view_slack
      if {$flat_slack eq "none" || $view_slack eq "none"} {
        if {$flat_slack ne $view_slack || $port ni $unread} {
          lappend untimed "$port $side (flat $flat_slack, view $view_slack)"
        }
        continue
      }
      set difference [expr {$view_slack - $flat_slack}]
      set allowed [expr {max($floor, $share * abs($base))}]
      puts $table [format "%-24s %-16s %-5s %-10s %10.4f %10.4f %+10.4f %8.4f" $name $port $side $flat_clock \
        $flat_slack $view_slack $difference $allowed]
      set outside [expr {$view_clock ne $flat_clock || abs($difference) > $allowed}]
      dict lappend results $group [list [expr {abs($difference)}] $difference $allowed $outside $port $side $flat_clock $view_clock]
    }
    foreach key [dict keys $view] {
      if {![dict exists $flat $key]} {
        lappend untimed "$key (not in the flat rows)"
      }
    }
    if {[llength $untimed]} {
      report_item $name/untimed 0 "[llength $untimed] port sides: [lrange $untimed 0 3]"
    }
    if {![dict size $results]} {
      report_item $name 0 "no port compared"
      continue
    }

    # One line per group, with the largest differences first.
    dict for {group entries} $results {
      set entries [lsort -real -decreasing -index 0 $entries]
      set misses {}
      foreach entry $entries {
        lassign $entry size difference allowed outside port side flat_clock view_clock
        if {$outside} {
          set clocks [expr {$flat_clock eq $view_clock ? "" : ", clock $view_clock for $flat_clock"}]
          lappend misses [format "%s %s %+.1f ps (%.1f allowed%s)" $port $side [expr {$difference * 1000}] \
            [expr {$allowed * 1000}] $clocks]
        }
      }
      lassign [lindex $entries 0] size difference allowed outside port side
      set detail [format "%d port sides, largest difference %+.1f ps (%s %s)" [llength $entries] \
        [expr {$difference * 1000}] $port $side]
      if {[llength $misses]} {
        append detail ", [llength $misses] outside: [join [lrange $misses 0 2] {, }]"
      }
      report_item $name/$group [expr {![llength $misses]}] $detail
    }
  }
  close $table
  if {$failures} {
    puts "check views: $failures failed"
    exit 1
  }
  puts "check views: all passed"
  exit 0
}

# TIMING SESSION
set level $::env(CHECK_VIEWS_LEVEL)
set corner $::env(CHECK_VIEWS_CORNER)
set mode $::env(CHECK_VIEWS_MODE)
set side $::env(CHECK_VIEWS_SIDE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib

# ONE-INSTANCE WRAPPER
# The block's abstract and timing model, with every signal pin tied to a port of the same name.
if {$side eq "view"} {
  read_lef $::env(CHECK_VIEWS_LEF)
  read_liberty $::env(CHECK_VIEWS_LIB)
  set db [ord::get_db]
  set master [$db findMaster $level]
  if {$master eq "NULL"} {
    error "$::env(CHECK_VIEWS_LEF) holds no $level"
  }
  set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] ${level}_wrapper]
  set instance [odb::dbInst_create $block $master u_$level]
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set net [odb::dbNet_create $block [$term getName]]
    [odb::dbBTerm_create $net [$term getName]] setIoType [$term getIoType]
    [$instance findITerm [$term getName]] connect $net
  }
  sta::db_network_defined
  if {[get_lib_cells -quiet */$level] eq ""} {
    error "$::env(CHECK_VIEWS_LIB) holds no $level"
  }
  write_verilog $::env(CHECK_VIEWS_ROWS).v
}

# FLAT ROUTED DESIGN
# The top links the partition's routed netlist into each copy and reads its parasitics under the copy's
# path, which needs the hierarchy kept.
if {$side eq "flat"} {
  set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
  if {$level eq "trg_top"} {
    lappend srams RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
  }
  foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
  }
  read_verilog $::env(CHECK_VIEWS_LANE_NETLIST)
  if {$level eq "trg_lane"} {
    link_design -hier trg_lane
    read_spef $::env(CHECK_VIEWS_LANE_SPEF)
  } else {
    read_verilog $::env(CHECK_VIEWS_TOP_NETLIST)
    link_design -hier trg_top
    read_spef $::env(CHECK_VIEWS_TOP_SPEF)
    set stream [open $::env(CHECK_VIEWS_TOP_NETLIST)]
    set partitions [lmap {line name} [regexp -all -inline -line {^\s*trg_lane\s+(\S+)\s*\(} [read $stream]] { set name }]
    close $stream
    if {[llength $partitions] != 4} {
      error "[llength $partitions] trg_lane copies in $::env(CHECK_VIEWS_TOP_NETLIST), not 4"
    }
    foreach partition $partitions {
      read_spef -path $partition $::env(CHECK_VIEWS_LANE_SPEF)
    }
  }

  # ANNOTATION
  # Every loaded driver must have parasitics, and none only in part. Tie cells and unloaded pins (open
  # SRAM outputs) may go without.
  set listing $::env(CHECK_VIEWS_ROWS).annotation
  report_parasitic_annotation -report_unannotated > $listing
  set stream [open $listing]
  set lines [split [read $stream] "\n"]
  close $stream
  set counts {}
  set bare {}
  set partial {}
  foreach line $lines {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count kind]} {
      set bucket [expr {$kind eq "" ? "bare" : "partial"}]
      dict set counts $bucket $count
    } elseif {[string trim $line] ne ""} {
      if {![info exists bucket]} {
        error "unreadable annotation report $listing: $line"
      }
      lappend $bucket [string trim $line]
    }
  }
  if {[dict size $counts] != 2 || [dict get $counts bare] != [llength $bare] || [dict get $counts partial] != [llength $partial]} {
    error "unreadable annotation report $listing"
  }
  set loaded_bare {}
  foreach name $bare {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend loaded_bare $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {[llength $loads] && ![string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend loaded_bare $name
    }
  }
  if {[llength $loaded_bare] || [llength $partial]} {
    error "parasitics missing on [llength $loaded_bare] loaded drivers and partly on [llength $partial]:\
      [lrange [concat $loaded_bare $partial] 0 4]"
  }
  puts "annotation: [llength $bare] drivers without parasitics, all tie cells or unloaded"
}

# MODE
# The wrapper holds no register to take a mean clock arrival from, so on both sides the port budgets count
# from the edge at the clock port. Slacks then differ from sign-off's, but the two sides stay comparable.
set ::clock_tree_built 0
read_sdc $::env(CHECK_VIEWS_SDC)
set_propagated_clock [all_clocks]

# PORT TIMING
# Each port's worst setup and hold path, with its slack and the delay that the allowance is a share of:
# pin to register for an input, clock edge to pin for an output.
set groups [dict get $port_groups $level]
if {$mode eq "shift"} {
  set groups [dict filter $groups key scan]
}
set rows [open $::env(CHECK_VIEWS_ROWS) w]
set count 0
dict for {group patterns} $groups {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    error "no port matches $patterns"
  }
  foreach port [lsort -dictionary [lmap port $ports { get_full_name $port }]] {
    set direction [get_property [get_ports $port] direction]
    foreach {side_name delay_type} {setup max hold min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from [get_ports $port] -path_delay $delay_type]
      } else {
        set paths [find_timing_paths -to [get_ports $port] -path_delay $delay_type]
      }
      set worst {}
      foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      if {$worst eq ""} {
        puts $rows [list $group $port $side_name none none none]
        continue
      }
      set points [get_property $worst points]
      set last [get_property [lindex $points end] arrival]
      if {$direction eq "input"} {
        set base [expr {$last - [get_property [lindex $points 0] arrival]}]
      } else {
        set base $last
      }
      puts $rows [list $group $port $side_name [get_name [get_property $worst endpoint_clock]] \
        [format %.5f [get_property $worst slack]] [format %.5f $base]]
      incr count
    }
  }
}
close $rows
puts "check views $side $level $mode $corner: $count port sides timed"
