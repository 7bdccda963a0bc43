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

# endpoints: register data pins, macro inputs, outputs, and the enable and
# test enable of every clock gate
set endpoints {}
foreach pin [all_registers -data_pins] {
  lappend endpoints [list $pin register]
}
foreach inst [macro_instances] {
  foreach pin [get_pins [string map {\\ {}} [$inst getName]]/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin name] ne "clk"} {
      lappend endpoints [list $pin macro]
    }
  }
}
foreach port [all_outputs] {
  lappend endpoints [list $port output]
}
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
foreach gate $gates {
  foreach name {ENA SE} {
    lappend endpoints [list [get_pins [get_full_name $gate]/$name] gate]
  }
}
puts "trial: [llength $gates] clock gates, [llength $endpoints] endpoints"

set out [open $::env(TRIAL_SLACKS) w]
puts $out "# endpoint kind setup_ps"
foreach entry $endpoints {
  lassign $entry pin kind
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack eq ""} {
    puts $out [format "%s %s untimed" [get_full_name $pin] $kind]
  } else {
    puts $out [format "%s %s %.1f" [get_full_name $pin] $kind $slack]
  }
}
close $out

# worst path of each group, the group being the endpoint's name without its
# bit index, cell suffix and pin
set worst {}
foreach entry $endpoints {
  set pin [lindex $entry 0]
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
