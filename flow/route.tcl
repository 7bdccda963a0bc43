# Global and detailed routing on M2 to M7, antenna check
source $::env(FLOW_DIR)/setup.tcl
open_stage 7_clock 1

# SLVT is barred again until detailed routing. The repair on global routes
# resizes cells on met paths too, and with SLVT free it took the share from
# 32% after the tree to 35.1%, over the limit.
set_dont_use *_SL

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# The router writes its congestion report again at every later global
# route, so the first one is kept beside the guides that go with it.
global_route -congestion_report_file $layout_dir/congestion.rpt
file copy -force $layout_dir/congestion.rpt $layout_dir/congestion_first.rpt
write_guides $layout_dir/route.guide
estimate_parasitics -global_routing
read_budgets
report_stage "global route"

# Setup is repaired with a margin here and on the extracted wires, because
# sign-off timed the port paths of one layout 11 ps worse than this stage.
repair_timing -setup -setup_margin $route_setup_margin_ps
repair_hold $hold_margin_ps
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage "global route repaired"

lassign $signal_layers bottom top
detailed_route -output_drc $layout_dir/route_drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top

# The repair on extracted wires changes few cells, and may use SLVT again.
unset_dont_use *_SL

# Hold into the macros met on global routes and missed by up to 62 ps once
# extracted, so the routed design is repaired on extracted wires as well.
# Its setup repair keeps the buffers, and its hold repair takes the hold
# cells of the settings, not the weak SLVT ones.
guard_macro_hold
with_hold_cells [list repair_extracted_timing $route_setup_margin_ps $hold_margin_ps \
  $platform_dir/rcx_patterns.rules $bottom $top] 0

# The kit has no antenna rules, so this is expected to find nothing.
set antennas [check_antennas -report_file $layout_dir/antenna.rpt]
puts "route: $antennas antenna violations"
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $layout_dir/route_drc.rpt \
    -bottom_routing_layer $bottom -top_routing_layer $top
}

# The last routing pass can leave a marker that the passes before had
# cleared (one M4 short beside a macro pin in one run), so the router goes
# over the wires once more and the stage fails on anything it leaves.
detailed_route -output_drc $layout_dir/route_drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top
set markers [open $layout_dir/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $markers]]
close $markers
puts "route: $violations routing violations"
if {$violations > 0} {
  error "route: $violations routing violations left"
}

report_slvt_share route
save_stage 8_route
write_verilog $layout_dir/8_route.v
