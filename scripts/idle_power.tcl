# Power of the workload's load and idle windows, from the netlist run's activity

source [file join [file dirname [info script]] check_libraries.tcl]
source $::env(CHECK_ACTIVITY_READER)

set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

set bench_log $::env(CHECK_BENCH_LOG)
set vcd $::env(CHECK_VCD)
set report_dir $::env(CHECK_REPORT_DIR)
set scope $::env(CHECK_SCOPE)

# windows, from the bench's own figures
set figures {}
set passed 0
set log [open $bench_log]
while {[gets $log line] >= 0} {
  if {[regexp {^FIGURE (\w+) ([0-9.]+)$} $line -> name value]} {
    dict set figures $name $value
  } elseif {$line eq "BENCH PASS"} {
    set passed 1
  }
}
close $log
if {!$passed} {
  error "idle_power: $bench_log has no BENCH PASS"
}
foreach name {load_start_ns load_end_ns idle_start_ns idle_end_ns} {
  if {![dict exists $figures $name]} {
    error "idle_power: $bench_log has no FIGURE $name"
  }
}

# The windows are given in ns and the reader counts in the dump's own steps.
set dump [open $vcd]
set header ""
while {[gets $dump line] >= 0 && ![string match {*$enddefinitions*} $line]} {
  append header "$line "
}
close $dump
if {![regexp {\$timescale\s+(1|10|100)\s*(fs|ps|ns)\s+\$end} $header -> step unit]} {
  error "idle_power: no timescale in the header of $vcd"
}
set step_ns [expr {$step * [dict get {fs 1e-6 ps 1e-3 ns 1.0} $unit]}]

# Nearly every input pin should take its activity from the dump. The clock
# network takes the clocks' own, and a pin without either falls back to a
# default that would hide a wrong scope.
proc check_annotation {window} {
  set pins 0
  set origins {}
  foreach pin [get_pins */*] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    incr pins
    dict incr origins [lindex [get_property $pin activity] 2]
  }
  puts "idle_power: $window window, $pins input pins, activity from: $origins"
  set dumped [expr {[dict exists $origins vcd] ? [dict get $origins vcd] : 0}]
  if {$pins == 0 || $dumped < 0.99 * $pins} {
    error "idle_power: only $dumped of $pins input pins have activity from the dump in the $window window"
  }
}

foreach window {load idle} {
  set begin [expr {round([dict get $figures ${window}_start_ns] / $step_ns)}]
  set end [expr {round([dict get $figures ${window}_end_ns] / $step_ns)}]
  read_window_activity $vcd $scope $begin $end
  check_annotation $window
  report_power -digits 5 > $report_dir/power_$window.rpt
  puts "idle_power: $window window $begin to $end in steps of $step_ns ns"
}
