# Timing views of the routed block at one corner: parasitics and Liberty model
source $::env(FLOW_DIR)/settings.tcl

set name $::env(HANDOFF_CORNER)
set corner [string toupper $name]
set platform_dir $::env(PLATFORM_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set spef_file $handoff_dir/jpp_slice_$name.spef

# technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef

# The session holds this corner alone, so that no other corner's delays can
# reach its model.
define_corners $name
set lib_dir $platform_dir/lib/NLDM
set lib_files {
  AO_%s_%s_nldm_211120.lib.gz
  INVBUF_%s_%s_nldm_220122.lib.gz
  OA_%s_%s_nldm_211120.lib.gz
  SEQ_%s_%s_nldm_220123.lib
  SIMPLE_%s_%s_nldm_211120.lib.gz
}
foreach vt {RVT LVT SLVT} {
  foreach pattern $lib_files {
    read_liberty $lib_dir/asap7sc7p5t_[format $pattern $vt $corner]
  }
}

# The macro's view is in ns and pF. Read last, it leaves the session in the
# cells' ps and fF, which the constraints use.
read_liberty $lib_dir/$macro_master.lib

read_db $::env(LAYOUT_DB)

# parasitics
#
# The kit has one set of extraction rules, so the three corners get the same
# wires. The timer sees them only once the SPEF is read back.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file

# The port budgets count from the mean register arrival, which the
# constraints measure on the built tree. The loads they set are timed only
# after the parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $spef_file

report_parasitic_annotation
foreach clock {core_clk ctrl_clk} {
  puts [format "handoff: %s reaches the registers at %.1f ps on average" $clock [mean_clock_arrival $clock]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

write_timing_model -library_name jpp_slice_$name -cell_name jpp_slice $handoff_dir/jpp_slice_$name.lib
