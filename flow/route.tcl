# Global and detailed routing on M2 to M7, antenna check
source $::env(FLOW_DIR)/setup.tcl
open_stage 7_clock 1

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

global_route -congestion_report_file $layout_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage "global route"

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage "global route repaired"

lassign $signal_layers bottom top
detailed_route -output_drc $layout_dir/route_drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top

# Hold into the macros met on global routes and missed by up to 62 ps once
# extracted, so the routed design is repaired on extracted wires as well.
repair_routed_timing -hold_margin $hold_margin_ps \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]

# The kit has no antenna rules, so this is expected to find nothing.
set antennas [check_antennas -report_file $layout_dir/antenna.rpt]
puts "route: $antennas antenna violations"
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $layout_dir/route_drc.rpt \
    -bottom_routing_layer $bottom -top_routing_layer $top
}

save_stage 8_route
