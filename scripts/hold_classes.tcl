# Hold buffers of one routed layout and the endpoints that they serve

source [file join [file dirname [info script]] .. flow settings.tcl]

set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set report_dir $::env(CHECK_REPORT_DIR)
if {$corner ni {SS TT FF}} {
  error "hold_classes: corner $corner is none of SS, TT, FF"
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

# The layout database is written by a newer schema than OpenROAD reads, so
# the routed netlist and the flow's own extraction stand in for it.
read_verilog $::env(CHECK_NETLIST)
link_design jpp_slice
read_spef $::env(CHECK_SPEF)

# constraints, as the hand-off reads them
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
  error "hold_classes: the constraints must set the time unit to ps"
}
report_parasitic_annotation
report_worst_slack -min -digits 1

# hold buffers
set buffers {}
foreach cell [get_cells -quiet hold*] {
  if {[regexp {^hold(_branch)?[0-9]+$} [get_full_name $cell]]} {
    lappend buffers $cell
  }
}
puts "hold_classes: [llength $buffers] hold buffers"

proc output_pin {cell} {
  set pins [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $pins] != 1} {
    error "hold_classes: [get_full_name $cell] has [llength $pins] outputs"
  }
  return [lindex $pins 0]
}

# The pins and ports that a buffer drives through any hold buffers after it
proc chain_loads {cell} {
  set net [get_nets -quiet -of_objects [output_pin $cell]]
  if {$net eq ""} {
    return {}
  }
  set found [get_ports -quiet -of_objects $net -filter "direction == output"]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set owner [get_cells -of_objects $load]
    if {[regexp {^hold(_branch)?[0-9]+$} [get_full_name $owner]]} {
      lappend found {*}[chain_loads $owner]
    } else {
      lappend found $load
    }
  }
  return $found
}

# A buffer in front of a gate serves the timing endpoints behind that gate,
# so the endpoints are the buffer's whole fanout cone, not only its loads.
set endpoints [dict create]
set out [open $report_dir/buffers.tsv w]
puts $out "buffer\tcell\tloads\tendpoints"
foreach cell $buffers {
  set loads [lmap load [chain_loads $cell] {get_full_name $load}]
  set names {}
  foreach endpoint [sta::find_fanout_pins [list [output_pin $cell]] 1 1 0 0 0 0] {
    set name [get_full_name $endpoint]
    lappend names $name
    dict set endpoints $name $endpoint
  }
  puts $out [format "%s\t%s\t%s\t%s" [get_full_name $cell] [get_property $cell ref_name] \
    [join [lsort -unique $loads] " "] [join [lsort -unique $names] " "]]
}
close $out

# Each endpoint's cell, hold slack now and worst early path. Ports have no
# cell, and endpoints that no check reaches report the timer's huge slack.
set out [open $report_dir/endpoints.tsv w]
puts $out "endpoint\tcell\tpin\tslack_ps"
set timed {}
dict for {name pin} $endpoints {
  if {[string first / $name] < 0} {
    set cell port
    set pin_name $name
  } else {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set pin_name [get_property $pin lib_pin_name]
  }
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    lappend timed $pin
    set slack [format %.2f $slack]
  } else {
    set slack untimed
  }
  puts $out [format "%s\t%s\t%s\t%s" $name $cell $pin_name $slack]
}
close $out
puts "hold_classes: [dict size $endpoints] endpoints, [llength $timed] timed"

# Two early paths per endpoint, as points with arrivals: the worst of all,
# and the worst that passes a hold buffer. The hold buffers' delay is read
# from both.
set hold_outputs [lmap cell $buffers {output_pin $cell}]
foreach {file through} [list hold_paths.json {} padded_paths.json [list -through $hold_outputs]] {
  file delete $report_dir/$file
  if {[llength $timed]} {
    sta::redirect_file_begin $report_dir/$file
    report_checks -path_delay min {*}$through -to $timed -group_path_count [llength $timed] \
      -endpoint_path_count 1 -format json -digits 4
    sta::redirect_file_end
  }
}
