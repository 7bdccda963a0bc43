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
# The macros' clock pins are sinks of their clock like any register's, so
# each clock's skew counts them. They are also listed apart.
set registers {}
set macros {}
set unused_spares 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]

  # An unused spare flop has its clock pin on a tie net.
  if {[llength $clocks] == 0 && [string match spare_* $name]
      && [string match spare_tie_* [get_full_name [get_nets -of_objects $pin]]]} {
    incr unused_spares
    continue
  }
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
if {$unused_spares} {
  puts "clock_skew: $unused_spares unused spare flops (clock tied low) left out in mode $mode"
}
if {[llength $macros] != $::env(CHECK_MACROS)} {
  error "clock_skew: [llength $macros] macro clock pins in mode $mode, $::env(CHECK_MACROS) expected"
}

proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  set sum 0.0
  foreach entry $sorted {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  return [list [llength $sorted] [lindex $sorted 0 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end 0]]
}

# Slew at the macros' clock pins, which their view characterises up to 227 ps
set macro_slews {}
foreach entry $macros {
  set pin [get_pins [lindex $entry 2]]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {![string is double -strict $slew] || $slew <= 0} {
    error "clock_skew: no slew at [lindex $entry 2]"
  }
  lappend macro_slews [list $slew [lindex $entry 2]]
}

# report
set out [open $report_file w]
if {[llength $macro_slews]} {
  set sorted [lsort -real -index 0 $macro_slews]
  puts $out [format "macro_slew mode %s corner %s pins %d slew_ps %.1f %.1f at %s" \
    $mode $::corner [llength $sorted] [lindex $sorted 0 0] [lindex $sorted end 0] [lindex $sorted end 1]]
}
set clock_names [lsort -unique [lmap entry [concat $registers $macros] {lindex $entry 1}]]
foreach clock $clock_names {
  set members [lsearch -all -inline -index 1 $registers $clock]
  set blocks [lsearch -all -inline -index 1 $macros $clock]
  if {[llength $members]} {
    lassign [spread $members] count low mean high
    puts $out [format "clock %s mode %s corner %s registers %d latency_ps %.1f %.1f %.1f skew_ps %.1f" \
      $clock $mode $::corner $count $low $mean $high [expr {$high - $low}]]
  }
  if {[llength $blocks]} {
    lassign [spread $blocks] count low mean high
    puts $out [format "macros %s mode %s corner %s pins %d latency_ps %.1f %.1f %.1f" \
      $clock $mode $::corner $count $low $mean $high]
  }
  set sinks [concat $members $blocks]
  lassign [spread $sinks] count low mean high
  puts $out [format "sinks %s mode %s corner %s registers %d macros %d latency_ps %.1f %.1f %.1f skew_ps %.1f" \
    $clock $mode $::corner [llength $members] [llength $blocks] $low $mean $high [expr {$high - $low}]]
  set sorted [lsort -real -index 0 $sinks]
  foreach side {early late} range {{0 4} {end-4 end}} {
    foreach entry [lrange $sorted {*}$range] {
      puts $out [format "%s %s %.1f %s" $side $clock [lindex $entry 0] [lindex $entry 2]]
    }
  }
}
# every clock of the mode together, as the earlier figure was judged
if {[llength $clock_names] > 1} {
  lassign [spread [concat $registers $macros]] count low mean high
  puts $out [format "sinks all mode %s corner %s registers %d macros %d latency_ps %.1f %.1f %.1f skew_ps %.1f" \
    $mode $::corner [llength $registers] [llength $macros] $low $mean $high [expr {$high - $low}]]
}
lassign [spread $registers] count low mean high
puts $out [format "registers mode %s corner %s count %d latency_ps %.1f %.1f %.1f skew_ps %.1f" \
  $mode $::corner $count $low $mean $high [expr {$high - $low}]]
close $out
