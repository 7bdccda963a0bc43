# Failing setup endpoints at one corner by group (a register with all its bits,
# or a port bus), with the worst path's launch and capture clock latencies and
# its derated skew, and the same for the worst setup paths

source [file join [file dirname [info script]] .. flow settings.tcl]

set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)

if {$corner ni {SS TT FF}} {
  error "group_skew: corner $corner is none of SS, TT, FF"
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
  error "group_skew: the constraints must set the time unit to ps"
}
report_parasitic_annotation

# Each path is kept as its slack and its start and end pins, since a report
# invalidates the timer's path objects.
proc path_entries {paths} {
  set entries [lmap path $paths {
    list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint]
  }]
  return [lsort -real -index 0 $entries]
}

# Launch and capture clock latencies and the pessimism removed, read from the
# path's report with its clock network, since the path's own latency figures leave
# the network out
proc path_clocks {start end scratch} {
  report_checks -from $start -to $end -path_delay max -format full_clock -digits 2 > $scratch
  set stream [open $scratch]
  set lines [split [read $stream] "\n"]
  close $stream
  set edges {}
  set clock_pins {}
  set crpr ""
  foreach line $lines {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
      lappend edges $time
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v] \S+/(CLK|clk) \(} $line -> delay time]} {
      lappend clock_pins $time
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> delay time]} {
      set crpr $delay
    }
  }
  if {[llength $edges] != 2 || $crpr eq ""} {
    error "group_skew: can't read the clocks of the path to [get_full_name $end]"
  }
  if {[llength $clock_pins] == 2} {
    set launch [expr {[lindex $clock_pins 0] - [lindex $edges 0]}]
    set capture [expr {[lindex $clock_pins 1] - [lindex $edges 1]}]
  } elseif {[llength $clock_pins] == 1 && [get_property $start is_port]} {
    set launch 0.0
    set capture [expr {[lindex $clock_pins 0] - [lindex $edges 1]}]
  } else {
    error "group_skew: can't find the clock pins of the path to [get_full_name $end]"
  }
  return [list $launch $capture $crpr [expr {$launch - $capture - $crpr}]]
}

proc group_of {name} {
  regsub {/\w+$} $name {} name
  regsub {\$_\w+$} $name {} name
  regsub {(\[\d+\])+$} $name {} name
  return $name
}

proc write_paths {file entries scratch} {
  set out [open $file w]
  puts $out "# path\tgroup\tslack_ps\tstartpoint\tendpoint\tlaunch_latency_ps\tcapture_latency_ps\tcrpr_ps\tskew_ps"
  set rank 0
  foreach entry $entries {
    lassign $entry slack start end
    incr rank
    lassign [path_clocks $start $end $scratch] launch capture crpr skew
    puts $out [format "%d\t%s\t%.1f\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $rank [group_of [get_full_name $end]] \
      $slack [get_full_name $start] [get_full_name $end] $launch $capture $crpr $skew]
  }
  close $out
}

# the failing endpoints, and the worst setup paths whether they fail or not
set limit $::env(CHECK_PATHS)
set failing [path_entries [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0]]
set worst [lrange [path_entries [find_timing_paths -path_delay max -group_path_count $limit \
  -endpoint_path_count 1]] 0 [expr {$limit - 1}]]
puts "group_skew: [llength $failing] failing endpoints"

# the worst path of each failing group
set worst_of_group {}
set counts {}
foreach entry $failing {
  set group [group_of [get_full_name [lindex $entry 2]]]
  dict incr counts $group
  if {![dict exists $worst_of_group $group]} {
    dict set worst_of_group $group $entry
  }
}
set out [open $::env(CHECK_REPORT).counts w]
dict for {group count} $counts {
  puts $out "$group\t$count"
}
close $out

set scratch $::env(CHECK_REPORT).path
write_paths $::env(CHECK_REPORT) [dict values $worst_of_group] $scratch
write_paths $::env(CHECK_REPORT_WORST) $worst $scratch
file delete $scratch
