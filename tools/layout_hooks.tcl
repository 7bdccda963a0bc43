# laypnr's own commands and options that the layout stages call, behind
# procedures that the stage scripts name. Sourced by flow/setup.tcl.

source [file join [file dirname [info script]] read_activity.tcl]

# Clock tree with laypnr's skew bound, which keeps its builder from spending
# skew on timing.
proc build_clock_tree {root_buffer buffers skew_ps} {
  clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $skew_ps
}

# laypnr's repair on extracted wires: it extracts, repairs setup and hold on
# the extracted parasitics and routes the changed nets again.
proc repair_extracted_timing {setup_margin_ps hold_margin_ps rules bottom top} {
  repair_routed_timing -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}
