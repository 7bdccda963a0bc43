# Clock path and worst hold path of each macro clock pin, one corner and one SPEF

source [file join [file dirname [info script]] .. flow settings.tcl]

set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set spef $::env(CHECK_SPEF)
if {$corner ni {SS TT FF}} {
  error "macro_clock_arrival: corner $corner is none of SS, TT, FF"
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
read_liberty $lib_dir/$macro_master.lib

read_verilog $::env(CHECK_NETLIST)
link_design jpp_slice
read_spef $spef

# Constraints as sign-off reads them: the SPEF before and after, so that the
# port budgets count from the extracted clock arrivals.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
  error "macro_clock_arrival: the constraints must set the time unit to ps"
}
report_parasitic_annotation
report_worst_slack -min -digits 2

proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $ports]} {
    return [list port [sta::get_port_pin [lindex $ports 0]]]
  }
  foreach other [get_pins -of_objects $net] {
    if {[get_property $other direction] eq "output"} {
      return [list pin $other]
    }
  }
  error "macro_clock_arrival: no driver of [get_full_name $net]"
}

# Each clock cell passes the edge from one input, CLK on a gate and A on a
# buffer or inverter.
proc clock_input_of {pin} {
  set cell [get_property $pin full_name]
  set instance [string range $cell 0 [string last / $cell]-1]
  foreach name {CLK A} {
    set found [sta::find_pin $instance/$name]
    if {$found ne "NULL"} {
      return $found
    }
  }
  error "macro_clock_arrival: no clock input on $instance"
}

proc pin_line {report macro step pin} {
  set net [get_nets -quiet -of_objects $pin]
  set net [expr {$net in {"" NULL} ? [get_full_name $pin] : [get_full_name $net]}]
  set values {}
  foreach property {arrival_min_rise arrival_max_rise slew_min_rise slew_max_rise} {
    lappend values [format %.3f [get_property $pin $property]]
  }
  puts $report [join [list pin $macro $step [get_full_name $pin] $net {*}$values] \t]
}

set report [open $::env(CHECK_REPORT) w]
puts $report [join [list spef $spef $corner] \t]
set macros [get_cells -filter "ref_name == $macro_master" *]
if {[llength $macros] == 0} {
  error "macro_clock_arrival: no $macro_master in the netlist"
}
foreach macro $macros {
  set name [get_full_name $macro]

  # clock path, from the macro pin back to the clock port
  set path {}
  set pin [sta::find_pin $name/clk]
  while {1} {
    lappend path $pin
    lassign [driver_of $pin] kind driver
    lappend path $driver
    if {$kind eq "port"} {
      break
    }
    set pin [clock_input_of $driver]
  }
  set step 0
  foreach pin [lreverse $path] {
    pin_line $report $name $step $pin
    incr step
  }

  # Worst hold path into the macro, with the launch clock at its register.
  # The path ends are read before any pin property, whose query can free them.
  set ends [find_timing_paths -path_delay min -to [get_pins $name/*] -group_path_count 1 -endpoint_path_count 1]
  foreach end $ends {
    set end_pin [get_full_name [$end pin]]
    set start [get_full_name [get_property $end startpoint]]
    set values {}
    foreach method {data_arrival_time data_required_time target_clk_delay margin slack} {
      lappend values [format %.3f [expr {[$end $method] * 1e12}]]
    }
    set launch [sta::find_pin [string range $start 0 [string last / $start]]CLK]
    set launch_arrival [expr {$launch ne "NULL" ? [format %.3f [get_property $launch arrival_min_rise]] : "-"}]
    puts $report [join [list hold $name $end_pin $start $launch_arrival {*}$values] \t]
  }
}
close $report
