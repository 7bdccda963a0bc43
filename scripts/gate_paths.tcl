# Setup paths into the clock gates' enables at one corner: the refill gate's
# enable, the record store's macro gates' test enables from GATE_ENABLE[5], and
# the control clock gate's enable, with every other gate's pins as a table

source [file join [file dirname [info script]] .. flow settings.tcl]

set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)

if {$corner ni {SS TT FF}} {
  error "gate_paths: corner $corner is none of SS, TT, FF"
}

# technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef

set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach pattern {
    AO_%s_%s_nldm_211120.lib.gz
    INVBUF_%s_%s_nldm_220122.lib.gz
    OA_%s_%s_nldm_211120.lib.gz
    SEQ_%s_%s_nldm_220123.lib
    SIMPLE_%s_%s_nldm_211120.lib.gz
  } {
    read_liberty $lib_dir/asap7sc7p5t_[format $pattern $vt $corner]
  }
}

# The macro has a typical view only, which serves every corner. Read last,
# it leaves the session in the cells' ps and fF.
read_liberty $lib_dir/$macro_master.lib

# netlist and extraction
read_verilog $::env(CHECK_NETLIST)
link_design jpp_slice
read_spef $::env(CHECK_SPEF)

# The constraints place the port budgets at the mean clock arrival, which needs the
# wires, and the loads that they set reach the wires only when they are read again.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
  error "gate_paths: the constraints must set the time unit to ps"
}
report_parasitic_annotation

# the three paths
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates] != 24} {
  error "gate_paths: expected 24 clock gates, found [llength $gates]"
}
set gate_register [get_cells -quiet {u_control_regs.gate_enable[5]*}]
if {[llength $gate_register] != 1} {
  error "gate_paths: expected one register of GATE_ENABLE\[5\], found [llength $gate_register]"
}
set macro_gate_tests [get_pins -quiet u_record_store.*u_macro_gate.u_icg/SE]
if {[llength $macro_gate_tests] != 18} {
  error "gate_paths: expected 18 macro gate test enables, found [llength $macro_gate_tests]"
}

set report $::env(CHECK_REPORT)
close [open $report w]
proc report_path {report title arguments} {
  set out [open $report a]
  puts $out "== $title"
  close $out
  report_checks {*}$arguments -path_delay max -format full_clock_expanded -digits 1 >> $report
  set paths [find_timing_paths {*}$arguments -path_delay max]
  if {[llength $paths] != 1} {
    error "gate_paths: no timed path for $title"
  }
  puts [format "gate_paths: %s slack %.1f ps" $title [get_property [lindex $paths 0] slack]]
}
report_path $report "refill gate enable" [list -to [get_pins u_refill_gate.u_icg/ENA]]
report_path $report "GATE_ENABLE\[5\] to the macro gates' test enables" \
  [list -from $gate_register -to $macro_gate_tests]
report_path $report "control gate enable" [list -to [get_pins u_ctrl_clock.u_gate.u_icg/ENA]]

# every gate's enable and test enable
set out [open $report a]
puts $out "== gate pins: setup slack in ps"
foreach gate $gates {
  set row [get_full_name $gate]
  foreach pin {ENA SE} {
    set slack [get_property [get_pins [get_full_name $gate]/$pin] slack_max]
    if {$slack eq "INF" || $slack eq ""} {
      append row " $pin untimed"
    } else {
      append row [format " %s %.1f" $pin $slack]
    }
  }
  puts $out $row
}
close $out
