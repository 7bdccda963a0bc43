# Setup slack of every endpoint of a trial stage at SS, on the placement's
# wire estimates or the routed layout's extraction, and the worst path into
# each endpoint group. The session's time unit is the constraints' ps.
source $::env(FLOW_DIR)/setup.tcl
set stage $::env(TRIAL_STAGE)
if {$stage eq "8_route"} {
  open_stage $stage 1
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $layout_dir/trial_$stage.spef
  foreach corner [dict keys $corner_tags] {
    read_spef -corner $corner $layout_dir/trial_$stage.spef
  }
  read_budgets
} else {
  open_stage $stage
  estimate_parasitics -placement
}
report_stage "trial $stage"

# endpoints: register data pins, macro inputs and outputs
set endpoints [all_registers -data_pins]
foreach inst [macro_instances] {
  foreach pin [get_pins [string map {\\ {}} [$inst getName]]/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin name] ne "clk"} {
      lappend endpoints $pin
    }
  }
}
lappend endpoints {*}[all_outputs]

set out [open $::env(TRIAL_SLACKS) w]
puts $out "# endpoint setup_ps"
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack eq ""} {
    continue
  }
  puts $out [format "%s %.1f" [get_full_name $pin] $slack]
}
close $out

# worst path of each group, the group being the endpoint's name without its
# bit index, cell suffix and pin
set worst {}
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack eq "" || $slack >= 0} {
    continue
  }
  regsub {(\[\d+\])*(\$_\w+)?/\w+$} [get_full_name $pin] {} group
  regsub {\[\d+\]$} $group {} group
  if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $slack $pin]
  }
}
set ranked [lsort -real -index 1 [lmap {group entry} $worst {list $group [lindex $entry 0] [lindex $entry 1]}]]
close [open $::env(TRIAL_PATHS) w]
foreach entry [lrange $ranked 0 24] {
  lassign $entry group slack pin
  set paths [open $::env(TRIAL_PATHS) a]
  puts $paths [format "== group %s: worst %.1f ps at %s" $group $slack [get_full_name $pin]]
  close $paths
  report_checks -to $pin -path_delay max -digits 1 >> $::env(TRIAL_PATHS)
}
