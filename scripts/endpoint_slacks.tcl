# Setup and hold slack of every timing endpoint of a stage, on given parasitics
source $::env(FLOW_DIR)/setup.tcl
open_stage $::env(SLACK_STAGE) 1
foreach {corner tag} $corner_tags {
  read_spef -corner $corner $::env(SLACK_PARASITICS)/$tag.spef
}
read_budgets

set pins [all_registers -data_pins]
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
