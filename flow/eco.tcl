# ECO on the final database. The change itself is a script of the ECO, named
# by ECO_SCRIPT, and the result is written as 10_eco beside the final stage.
source $::env(FLOW_DIR)/setup.tcl
open_stage 9_final 1

set block [ord::get_db_block]
set eco_script $::env(ECO_SCRIPT)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
remove_fillers

# Cells that stand now are locked, so that only new and resized ones move
# when the rows are legalized again.
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing $inst
  }
}

global_route -start_incremental
source $eco_script
foreach inst $standing {
  $inst setPlacementStatus LOCKED
}
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

lassign $signal_layers bottom top
detailed_route -output_drc $layout_dir/eco_drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top
filler_placement $fill_cells
global_connect

save_stage 10_eco 1
write_verilog $layout_dir/10_eco.v
