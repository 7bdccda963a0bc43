# Hand-off views read back in the timer: the Liberty models, and the netlist with each corner's SPEF
set handoff_dir $::env(HANDOFF_DIR)
set corners {ss tt ff}
set failures 0

proc fail {message} {
  puts "FAIL sta: $message"
  incr ::failures
}

set ports {}
set port_file [open $::env(HANDOFF_PORTS)]
while {[gets $port_file line] >= 0} {
  lassign $line name direction
  dict set ports $name $direction
}
close $port_file
if {![dict size $ports]} {
  error "no ports in $::env(HANDOFF_PORTS)"
}

# Liberty models
foreach corner $corners {
  set library jpp_slice_$corner
  read_liberty $handoff_dir/$library.lib
  set cell [get_lib_cells -quiet $library/jpp_slice]
  if {$cell eq ""} {
    fail "$library.lib has no cell jpp_slice"
    continue
  }
  set found {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_property $pin name]
    if {![dict exists $ports $name]} {
      continue
    }
    dict set found $name [get_property $pin direction]
  }
  dict for {name direction} $ports {
    if {![dict exists $found $name]} {
      fail "$library: no pin $name"
    } elseif {[dict get $found $name] ne $direction} {
      fail "$library: pin $name is [dict get $found $name], the RTL has $direction"
    }
  }
  puts "sta: $library: [dict size $found] of [dict size $ports] ports as pins"
}

# netlist and parasitics
foreach library $::env(HANDOFF_CELL_LIBS) {
  read_liberty $library
}
read_verilog $handoff_dir/jpp_slice.v
link_design jpp_slice

# Outputs that drive no load, such as the unused carry of an adder, have no
# wire and so nothing to annotate. Every other driver must have parasitics.
foreach corner $corners {
  read_spef -name $corner $handoff_dir/jpp_slice_$corner.spef
  sta::with_output_to_variable text [list report_parasitic_annotation -name $corner -report_unannotated]
  set dangling 0
  set bare {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match Found* $line]} {
      continue
    }
    set pin [get_pins -quiet $line]
    if {$pin eq ""} {
      set pin [get_ports -quiet $line]
    }
    if {$pin eq ""} {
      fail "$corner: unannotated driver $line not found in the netlist"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {$net ni {"" NULL}} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} {
      lappend bare $line
    } else {
      incr dangling
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $text - unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text - partial]} {
    fail "$corner: annotation report not understood"
    continue
  }
  if {$unannotated != [llength $bare] + $dangling} {
    fail "$corner: $unannotated unannotated drivers reported, [expr {[llength $bare] + $dangling}] listed"
  }
  foreach pin [lrange $bare 0 19] {
    fail "$corner: no parasitics on the net of $pin"
  }
  if {[llength $bare] > 20} {
    fail "$corner: and [expr {[llength $bare] - 20}] more drivers without parasitics"
  }
  if {$partial} {
    fail "$corner: $partial drivers partly annotated"
  }
  puts "sta: $corner SPEF: [llength $bare] drivers with loads and no parasitics, $partial in part, $dangling without loads"
}

if {$failures} {
  puts "sta: $failures failed"
  exit 1
}
puts "PASS sta"
