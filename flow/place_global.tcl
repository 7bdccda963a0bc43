# First global placement, timing-driven at SS, for the scan stitch
source $::env(FLOW_DIR)/setup.tcl
open_stage 3_grid

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_stage "global placement"

save_stage 4_place_global
