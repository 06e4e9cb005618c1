source [file dirname [info script]]/corners.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/corner_rc.tcl
set reports $::env(TOP_BUILD)/route

# DETAILED ROUTE
# TopMetal2 belongs to the SoC, so no signal goes above TopMetal1.
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/route_drc.rpt -verbose 1

# ANTENNAS
# The router cures what it finds. Diodes go in for any that are left, and
# the touched nets are routed again.
set antenna_nets [check_antennas -report_file $reports/antennas.txt]
if {$antenna_nets > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/route_drc.rpt -verbose 1
}

# REPAIR ON EXTRACTED WIRES
# Hold into the SRAM data pins loses most of its margin once the wires are
# extracted, so hold is repaired again with the same margin and the touched
# nets are routed again.
source $::env(TOP_ROUTE_REPAIR_HOOK)
set antenna_nets [check_antennas -report_file $reports/antennas.txt]
puts "detailed route: $::top_route_violations violations, $antenna_nets antenna nets"

write_db $::env(RESULTS_DIR)/5_2_route.odb
