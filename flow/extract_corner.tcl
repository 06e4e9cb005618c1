set corner [expr {[info exists ::env(EXTRACT_CORNER)] ? $::env(EXTRACT_CORNER) : ""}]
set capacitance_scales {slow 1.12 typ 1.0 fast 0.88}
if {![dict exists $capacitance_scales $corner]} {
  error "EXTRACT_CORNER must be slow, typ or fast, not '$corner'"
}
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# CUT RESISTANCE
# The platform's setRC.tcl writes a tenth of the technology LEF's resistance
# into every via layer above Cont (2 ohm on Via1 to Via4). The LEF's values are
# put back, because sign-off extracts with them.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# NOMINAL EXTRACTION
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules

# CORNER SCALE
# Sign-off extracts once at nominal and scales every capacitance, coupling
# included, by 1.12 at the slow corner and by 0.88 at the fast one, and keeps
# resistance nominal. The same is done here through the SPEF's capacitance
# unit. Note that a later write_spef writes the nominal extraction again, so a
# caller that needs the corner's file names it in EXTRACT_SPEF.
set nominal_channel [file tempfile nominal_spef nominal.spef]
close $nominal_channel
write_spef $nominal_spef

if {[info exists ::env(EXTRACT_SPEF)]} {
  set corner_spef $::env(EXTRACT_SPEF)
  set corner_channel [open $corner_spef w]
} else {
  set corner_channel [file tempfile corner_spef $corner.spef]
}
set nominal_channel [open $nominal_spef]
set unit_found 0
while {[gets $nominal_channel line] >= 0} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
    set line [format "*C_UNIT %.6g %s" [expr {$value * [dict get $capacitance_scales $corner]}] $unit]
    set unit_found 1
  }
  puts $corner_channel $line
  if {$unit_found || [string match {\*D_NET*} $line]} break
}
if {!$unit_found} {
  close $nominal_channel
  close $corner_channel
  error "the extracted SPEF $nominal_spef has no *C_UNIT line ahead of its nets"
}
fcopy $nominal_channel $corner_channel
close $nominal_channel
close $corner_channel
file delete $nominal_spef

# A session with both corners takes the file for the corner of that name only.
if {[sta::multi_scene]} {
  read_spef -corner $corner $corner_spef
} else {
  read_spef $corner_spef
}
if {![info exists ::env(EXTRACT_SPEF)]} {
  file delete $corner_spef
}
puts [format "extract_corner: %s, capacitance x%s, rules %s" $corner [dict get $capacitance_scales $corner] [file tail $rules]]
