# One corner of the power table: both windows of the workload, then the session's libraries

# The power check's own script reads the windows, checks the annotation and
# writes power_load.rpt and power_idle.rpt, so the table and the check agree.
source [file join [file dirname [info script]] idle_power.tcl]

set macro $::env(CHECK_MACRO)
set session [open [file join $::env(CHECK_REPORT_DIR) session.txt] w]
puts $session "corner $::env(CHECK_CORNER)"

# libraries, the macro's apart
foreach lib [get_libs *] {
  set kind cells
  if {[llength [get_lib_cells -quiet [get_name $lib]/$macro]] > 0} {
    set kind macro
  }
  puts $session "library $kind [get_property $lib filename]"
}

# macro instances of the layout
set macros [get_cells -quiet -filter "ref_name == $macro" *]
if {[llength $macros] == 0} {
  error "power_table: no instance of $macro in the layout"
}
puts $session "macros [llength $macros]"
close $session
puts "power_table: $::env(CHECK_CORNER) done, [llength $macros] instances of $macro"
