# Fill, final reports, IR drop and the hand-off DEF and netlist
set power_corner typical
source $::env(FLOW_DIR)/setup.tcl

# An ECO finishes its own routed database here too, named with its result in
# FINISH_STAGES.
set routed_stage 8_route
set final_stage 9_final
if {[info exists ::env(FINISH_STAGES)]} {
  lassign $::env(FINISH_STAGES) routed_stage final_stage
}
open_stage $routed_stage 1

# Outputs of an earlier run go first, so that a failed stage leaves none.
set outputs [lmap suffix {.odb .def .v _power.v .spef} {string cat $final_stage $suffix}]
foreach name $outputs {
  file delete $layout_dir/$name
}

# Workload activity
#
# The drop analysis reads the workload's dump over the window in which
# records stream, which the run's log gives. Both are checked here, ahead of
# any output.
proc workload_window {log_file} {
  set window {}
  set log [open $log_file]
  while {[gets $log line] >= 0} {
    if {[regexp {^FIGURE (load_start_ns|load_end_ns) ([0-9.]+)$} $line - name value]} {
      dict set window $name $value
    }
  }
  close $log
  if {[dict size $window] != 2} {
    error "finish: no load window in $log_file"
  }
  return $window
}

# The window is given in the dump's time steps, which must be picoseconds.
proc vcd_timescale {vcd_file} {
  set vcd [open $vcd_file]
  set header ""
  while {[gets $vcd line] >= 0 && ![string match {*$enddefinitions*} $line]} {
    append header " " $line
  }
  close $vcd
  if {![regexp {\$timescale\s+(\d+)\s*(\w+)\s*\$end} $header - number unit]} {
    error "finish: no timescale in $vcd_file"
  }
  return $number$unit
}

set window [workload_window $::env(LAYOUT_ACTIVITY_LOG)]
if {[vcd_timescale $::env(LAYOUT_ACTIVITY)] ne "1ps"} {
  error "finish: $::env(LAYOUT_ACTIVITY) is not in picoseconds"
}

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

if {[report_slvt_share finish] > $slvt_cell_limit} {
  error "finish: SLVT share over the limit"
}
set bare [bare_ports]
if {[llength $bare]} {
  error "finish: [llength $bare] ports without a buffer: [lrange $bare 0 9]"
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage $final_stage 1
write_verilog $layout_dir/$final_stage.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $layout_dir/${final_stage}_power.v

# Timing on extracted wires
#
# extract_parasitics keeps its result from the timer until a SPEF is read
# back, so the final timing of earlier runs saw no wires at all. Every
# corner reads the one file, because the kit has one set of rules.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/$final_stage.spef
foreach corner [dict keys $corner_tags] {
  read_spef -corner $corner $layout_dir/$final_stage.spef
}
read_budgets
guard_macro_hold
report_stage "final"
report_clock_skew -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1

# Port registers against the mean clock arrival
#
# Sign-off holds the core clock of every register on a port path within 5%
# of the period of the mean arrival, at each corner. The scan ports are left
# out, since scan_en is held low in the functional mode that it judges.
set port_limit_ps [expr {0.05 * [get_property [get_clocks core_clk] period]}]
set functional_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend functional_inputs $port
  }
}
set functional_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend functional_outputs $port
  }
}
set port_registers {}
foreach inst [get_fanout -from $functional_inputs -endpoints_only -only_cells] {
  dict set port_registers [get_full_name $inst] 1
}
foreach inst [get_fanin -to $functional_outputs -startpoints_only -only_cells] {
  dict set port_registers [get_full_name $inst] 1
}
dict for {corner pins} [::clock_arrival::sinks core_clk] {
  set mean [::clock_arrival::mean $pins]
  set count 0
  set over 0
  set worst 0.0
  set worst_pin ""
  dict for {pin latency} $pins {
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} {
      continue
    }
    incr count
    set gap [expr {abs($latency - $mean)}]
    if {$gap > $port_limit_ps} {
      incr over
    }
    if {$gap > $worst} {
      set worst $gap
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "finish: port skew at %s, %d of %d port registers over %.1f ps from the mean %.1f ps, worst %.1f ps at %s" \
    $corner $over $count $port_limit_ps $mean $worst $worst_pin]
}

# Static IR drop
#
# The drop is judged as sign-off judges it: at the typical corner, with every
# macro at 2.0 mW, the rails fed from the M9 straps (the block's supply pins)
# and the activity of the workload's run on the routed netlist, over the
# window in which records stream. The propagated default activity gave the
# combinational logic 414 mW against the workload's 25 mW, and 5.6% of drop.
set ps_per_ns 1000
read_window_activity $::env(LAYOUT_ACTIVITY) $activity_scope \
  [expr {round([dict get $window load_start_ns] * $ps_per_ns)}] \
  [expr {round([dict get $window load_end_ns] * $ps_per_ns)}]
report_activity_annotation
foreach inst [macro_instances] {
  set_pdnsim_inst_power -inst [$inst getName] -power $macro_power_w -corner $power_corner
}
report_power -corner $power_corner

set supply $typical_supply_v
set worst_drop 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner $power_corner -source_type STRAPS \
    -error_file $layout_dir/ir_$net.rpt -voltage_file $layout_dir/ir_$net.csv
  set voltages [open $layout_dir/ir_$net.csv]
  gets $voltages
  set drop 0.0
  set nodes 0
  while {[gets $voltages line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {max($drop, $net eq "VDD" ? $supply - $volts : $volts)}]
    incr nodes
  }
  close $voltages
  if {$nodes == 0} {
    error "finish: no node voltages for $net"
  }
  puts [format "finish: %s drops %.1f mV, %.2f%% of %.2f V" $net [expr {1000 * $drop}] [expr {100 * $drop / $supply}] $supply]
  set worst_drop [expr {max($worst_drop, 100 * $drop / $supply)}]
}

# The outputs go again if the drop is over the limit, so that make runs the
# stage again.
if {$worst_drop > $ir_drop_limit_pct} {
  foreach name $outputs {
    file delete $layout_dir/$name
  }
  error "finish: static IR drop $worst_drop% over the $ir_drop_limit_pct% limit"
}
