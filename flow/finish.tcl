# Fill, final reports, IR drop and the hand-off DEF and netlist
source $::env(FLOW_DIR)/setup.tcl
open_stage 8_route 1

set block [ord::get_db_block]
filler_placement $fill_cells
global_connect
check_placement

# every supply pin on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "finish: $unconnected supply pins are unconnected"
}

# Static IR drop at SS with every macro at 2.0 mW. The rails are fed from
# the M9 straps, which are the block's supply pins. The stage stops if a rail
# drops more than the limit.
foreach inst [macro_instances] {
  set_pdnsim_inst_power -inst [$inst getName] -power $macro_power_w
}
set supply $slow_supply_v
set worst_drop 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS \
    -error_file $layout_dir/ir_$net.rpt -voltage_file $layout_dir/ir_$net.csv
  set voltages [open $layout_dir/ir_$net.csv]
  gets $voltages
  set drop 0.0
  while {[gets $voltages line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {max($drop, $net eq "VDD" ? $supply - $volts : $volts)}]
  }
  close $voltages
  puts [format "finish: %s drops %.1f mV, %.2f%% of %.2f V" $net [expr {1000 * $drop}] [expr {100 * $drop / $supply}] $supply]
  set worst_drop [expr {max($worst_drop, 100 * $drop / $supply)}]
}
if {$worst_drop > $ir_drop_limit_pct} {
  error "finish: static IR drop $worst_drop% over the $ir_drop_limit_pct% limit"
}

save_stage 9_final 1
write_verilog $layout_dir/9_final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $layout_dir/9_final_power.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage "final"
report_clock_skew -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

