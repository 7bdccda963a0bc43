# Clock latency and skew at the register clock pins, one mode and one corner

source [file join [file dirname [info script]] check_libraries.tcl]

set mode $::env(CHECK_MODE)
set report_file $::env(CHECK_REPORT)

# Port budgets do not move the clock arrival at a register, so the constraints
# are read as before the tree, which skips the mean-arrival search.
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
  error "clock_skew: the constraints must set the time unit to ps"
}

set block_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}

# Latency is the late arrival of the rising edge, with the mode's derates.
# Macros are listed apart and do not count for the skew. The clock stage hangs
# each on a buffer of its own beside the nearest register leaf, and the paths
# to and from it are timed with that latency by the sign-off slack check.
set registers {}
set macros {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "clock_skew: $name has [llength $clocks] clocks in mode $mode"
  }
  set clock [lindex $clocks 0]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "clock_skew: $name has no clock arrival ($arrival)"
  }
  set latency [expr {$arrival - [sta::time_sta_ui [lindex [$clock waveform] 0]]}]
  set entry [list $latency [get_property $clock name] $name]
  if {[get_property [$pin instance] ref_name] in $block_masters} {
    lappend macros $entry
  } else {
    lappend registers $entry
  }
}
if {[llength $registers] == 0} {
  error "clock_skew: no register clock pins in mode $mode"
}

proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  set sum 0.0
  foreach entry $sorted {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  return [list [llength $sorted] [lindex $sorted 0 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end 0]]
}

# report
set out [open $report_file w]
set clock_names [lsort -unique [lmap entry $registers {lindex $entry 1}]]
foreach clock $clock_names {
  set members [lsearch -all -inline -index 1 $registers $clock]
  lassign [spread $members] count low mean high
  puts $out [format "clock %s mode %s corner %s registers %d latency_ps %.1f %.1f %.1f skew_ps %.1f" \
    $clock $mode $::corner $count $low $mean $high [expr {$high - $low}]]
}
if {[llength $macros]} {
  lassign [spread $macros] count low mean high
  puts $out [format "macros mode %s corner %s pins %d latency_ps %.1f %.1f %.1f" \
    $mode $::corner $count $low $mean $high]
}
set sorted [lsort -real -index 0 $registers]
foreach side {early late} range {{0 9} {end-9 end}} {
  foreach entry [lrange $sorted {*}$range] {
    puts $out [format "%s %.1f %s" $side [lindex $entry 0] [lindex $entry 2]]
  }
}
lassign [spread $registers] count low mean high
puts $out [format "registers mode %s corner %s count %d latency_ps %.1f %.1f %.1f skew_ps %.1f" \
  $mode $::corner $count $low $mean $high [expr {$high - $low}]]
close $out
