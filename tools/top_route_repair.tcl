# ROUTED REPAIR
# laypnr's repair_routed_timing extracts, repairs, routes the touched nets
# again and undoes rounds that lose. The corner script runs first because it
# puts the LEF's via resistances back into the database, where the repair's
# own extractions read them. Those stay at nominal capacitance, which
# TOP_SETUP_MARGIN covers. -exact keeps the repair from adding -selective,
# whose sampled nets moved slack by up to 60 ps.
set ::env(EXTRACT_CORNER) slow
source [file join [file dirname [info script]] .. flow extract_corner.tcl]
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set routing_layers "-bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)"
repair_routed_timing -setup_margin $::env(TOP_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args "-ext_model_file $rules -exact" -route_args $routing_layers

# LIMITS WITH MARGIN
# It calls the design repair only where a limit is broken at nominal
# capacitance, so the margin is asked for here on its extracted wires, and
# the changed nets are routed again.
global_route -start_incremental
repair_design -cap_margin $::env(TOP_DESIGN_MARGIN) -slew_margin $::env(TOP_DESIGN_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route {*}$routing_layers

# finish_route mends the markers that are left and returns their count.
set ::top_route_violations [finish_route]
