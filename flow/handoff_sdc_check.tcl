# Slack of one mode and corner on the routed netlist, with the sign-off or the standalone constraints
source $::env(FLOW_DIR)/handoff_libraries.tcl

set kind $::env(HANDOFF_SDC_KIND)
set sdc_file $::env(HANDOFF_SDC)
set spef_file $::env(HANDOFF_SPEF)
set budget_procs {set_port_budget at_mean_arrival mean_clock_arrival}

proc budget_traces {} {
  set found {}
  foreach name $::budget_procs {
    if {[info commands ::$name] ne ""} {
      lappend found $name
    }
  }
  if {[namespace exists ::clock_arrival]} {
    lappend found ::clock_arrival
  }
  return $found
}

if {[budget_traces] ne ""} {
  error "handoff: the session holds [budget_traces] before any constraints"
}

# The macro's LEF lets the budget script leave the macros out of the mean, as in
# sign-off. Without it the budget script counts their clock pins too.
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_verilog $::env(HANDOFF_NETLIST)
link_design jpp_slice
read_spef $spef_file

# The sign-off constraints are read as sign-off reads them, with the tree
# marked built. The standalone ones are read as a top would, and must leave
# no trace of the budget script.
if {$kind eq "signoff"} {
  set ::clock_tree_built 1
  source $sdc_file
} elseif {$kind eq "standalone"} {
  read_sdc $sdc_file
  if {[budget_traces] ne ""} {
    error "handoff: $sdc_file brought in [budget_traces]"
  }
} else {
  error "handoff: constraints kind $kind is neither signoff nor standalone"
}

# analysis as in sign-off
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# A load set after the first arrival is timed only once the SPEF is read again.
read_spef $spef_file

if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "handoff: the session's time unit is [sta::unit_scale time] s, not 1 ps"
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "handoff: %s constraints: worst setup slack %.3f ps, worst hold slack %.3f ps" $kind $setup $hold]

# every port and every pin with a timing check
set pins [all_registers -data_pins]
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lappend pins {*}[get_pins -of_objects $cell -filter "direction == input"]
}
foreach cell [get_cells -hierarchical -filter "ref_name == $macro_master"] {
  lappend pins {*}[get_pins -of_objects $cell -filter "direction == input"]
}

# reference registers as the timer holds them
set slacks_file $::env(HANDOFF_SLACKS)
write_sdc -no_timestamp $slacks_file.sdc
set references {}
set stream [open $slacks_file.sdc]
foreach line [split [read $stream] \n] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line - - clock pin]} {
    dict set references [list $clock $pin] 1
  }
}
close $stream
file delete $slacks_file.sdc

set stream [open $slacks_file.new w]
puts $stream "worst $setup $hold"
foreach reference [dict keys $references] {
  puts $stream "reference $reference"
  puts "handoff: $kind constraints: budgets of [lindex $reference 0] count from [lindex $reference 1]"
}
foreach port [concat [all_inputs] [all_outputs]] {
  puts $stream "port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
foreach pin $pins {
  puts $stream "pin [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]"
}
close $stream
file rename -force $slacks_file.new $slacks_file
puts "handoff: [llength [all_inputs]] inputs, [llength [all_outputs]] outputs and [llength $pins] check pins written"
