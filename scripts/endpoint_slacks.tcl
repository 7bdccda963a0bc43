# Setup and hold slack of every timing endpoint of a stage, on given parasitics
source $::env(FLOW_DIR)/setup.tcl
open_stage $::env(SLACK_STAGE) 1
foreach {corner tag} $corner_tags {
  read_spef -corner $corner $::env(SLACK_PARASITICS)/$tag.spef
}
read_budgets

set pins [all_registers -data_pins]

# the test enables of the macro clock gates
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_macro_gate.u_icg [string map {\\ {}} [$inst getName]]]} {
    lappend pins [get_pins [string map {\\ {}} [$inst getName]]/SE]
  }
}
foreach inst [macro_instances] {
  foreach pin [get_pins [string map {\\ {}} [$inst getName]]/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin name] ne "clk"} {
      lappend pins $pin
    }
  }
}
set out [open $::env(SLACK_OUTPUT) w]
puts $out "# endpoint setup_ps hold_ps"
foreach pin $pins {
  puts $out [format "%s %s %s" [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
}
foreach port [all_outputs] {
  puts $out [format "%s %s %s" [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
close $out
puts "endpoint slacks: [llength $pins] pins and [llength [all_outputs]] outputs"

# clock arrival at SS on the sinks of the named leaves: earliest, mean, latest
if {[info exists ::env(SLACK_LEAVES)]} {
  set block [ord::get_db_block]
  set out [open $::env(SLACK_OUTPUT).leaves w]
  puts $out "# leaf sinks earliest_ps mean_ps latest_ps"
  foreach name $::env(SLACK_LEAVES) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "endpoint slacks: no leaf $name"
    }
    set arrivals {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    if {[info exists ::env(SLACK_SINKS)]} {
      set sinks [open $::env(SLACK_OUTPUT).sinks a]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
          puts $sinks [format "%s %s %.1f" $name [get_full_name $pin] [get_property $pin arrival_max_rise]]
        }
      }
      close $sinks
    }
    set arrivals [lsort -real $arrivals]
    set sum 0.0
    foreach arrival $arrivals {
      set sum [expr {$sum + $arrival}]
    }
    puts $out [format "%s %d %.1f %.1f %.1f" $name [llength $arrivals] [lindex $arrivals 0] \
      [expr {$sum / [llength $arrivals]}] [lindex $arrivals end]]
  }
  close $out
}
