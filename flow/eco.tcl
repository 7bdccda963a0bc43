# ECO on the final database, through detailed routing. The change itself is the
# ECO's own script (ECO_SCRIPT), and finish.tcl then finishes the result as 10_eco.
source $::env(FLOW_DIR)/setup.tcl
open_stage 9_final 1
file delete $layout_dir/10_eco_route.odb

set block [ord::get_db_block]

# Sign-off parasitics
#
# Each corner reads sign-off's own extraction of this database, so that the ECO
# starts from the slack that sign-off reported. The constraints are read again
# behind them, because the port budgets follow the clock arrivals.
foreach {corner tag} $corner_tags {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$tag.spef
}
read_budgets
report_parasitic_annotation
report_stage "sign-off parasitics"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] \
      {*}[$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# A wire is compared by its own encoding, which changes with any segment or via.
proc net_wires {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
      continue
    }
    set code {}
    for {set i 0} {$i < [$wire count]} {incr i} {
      append code [$wire getOpcode $i] , [$wire getData $i] " "
    }
    dict set wires [$net getName] $code
  }
  return $wires
}

proc pin_shapes {master_name} {
  set shapes {}
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Starting point
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
remove_fillers
set cells_before [cell_places]
set pins_before [net_pins]
set wires_before [net_wires]

global_route -start_incremental
source $::env(ECO_SCRIPT)

# Legalization
#
# Cells that kept their place and size are locked, so that only new and
# resized cells move when the rows are legalized.
set cells_changed [cell_places]
set locked {}
dict for {name before} $cells_before {
  if {[lindex $before end] ne "PLACED" || ![dict exists $cells_changed $name]} {
    continue
  }
  if {[lindex [dict get $cells_changed $name] 0] eq [lindex $before 0]} {
    set inst [$block findInst $name]
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Cells and nets that the ECO changed
set cells_after [cell_places]
set added {}
set resized {}
set moved {}
dict for {name after} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added $name
    puts "eco: added $name [lindex $after 0]"
    continue
  }
  set before [dict get $cells_before $name]
  if {[lindex $before 0] ne [lindex $after 0]} {
    lappend resized $name
    puts "eco: resized $name [lindex $before 0] to [lindex $after 0]"
  }
  if {[lrange $before 1 3] ne [lrange $after 1 3]} {
    lappend moved $name
    puts "eco: moved $name from [lrange $before 1 3] to [lrange $after 1 3]"
  }
}
set removed {}
dict for {name before} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed $name
    puts "eco: removed $name [lindex $before 0]"
  }
}

# A net is touched where its pins changed: new nets, nets that gained or lost
# pins, and the nets of cells that moved or took a master with other pin
# shapes. A change of Vt alone keeps the shapes, and so the wires.
set pins_after [net_pins]
set touched {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set shapes_differ 0
foreach name [lsort -unique [concat $moved $resized]] {
  set before [lindex [dict get $cells_before $name] 0]
  set after [lindex [dict get $cells_after $name] 0]
  if {$name ni $moved && [pin_shapes $before] eq [pin_shapes $after]} {
    continue
  }
  incr shapes_differ
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}

# The touched nets lose what is left of their wires, so that the router lays
# them anew from the new guides.
set destroyed 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts [format "eco: %d cells added, %d removed, %d resized, %d moved (%d with new pin shapes or places)" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved] $shapes_differ]
puts [format "eco: %d nets touched, %d of them still had wires, which were destroyed" \
  [dict size $touched] $destroyed]

# An ECO that keeps the start placement moves and resizes no start cell, and
# leaves the nets named in ECO_KEEP_NETS as they are.
if {[info exists ::env(ECO_KEEP_PLACEMENT)] && [llength [concat $moved $resized]]} {
  error "eco: [llength $moved] start cells moved and [llength $resized] resized"
}
if {[info exists ::env(ECO_KEEP_NETS)]} {
  set kept_touched {}
  foreach name [lsort [dict keys $touched]] {
    foreach pattern $::env(ECO_KEEP_NETS) {
      if {[string match $pattern $name]} {
        lappend kept_touched $name
      }
    }
  }
  if {[llength $kept_touched]} {
    error "eco: nets to keep were touched: $kept_touched"
  }
  puts "eco: no net of $::env(ECO_KEEP_NETS) touched"
}
set touched_file [open $layout_dir/eco_touched.txt w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file

global_route -end_incremental

# Detailed routing
lassign $signal_layers bottom top
detailed_route -output_drc $layout_dir/eco_drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top
set markers [open $layout_dir/eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $markers]]
close $markers

# The router may also lay untouched neighbours anew, so the count of rerouted
# nets compares every wire with the one before.
set wires_after [net_wires]
set rerouted 0
dict for {name wire} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
    incr rerouted
  }
}
set unrouted 0
dict for {name pins} $pins_after {
  if {[llength $pins] > 1 && ![dict exists $wires_after $name]} {
    incr unrouted
  }
}
puts "eco: $rerouted nets rerouted ([dict size $touched] touched), $unrouted unrouted, $violations routing violations"
if {$violations > 0 || $unrouted > 0} {
  error "eco: $violations routing violations and $unrouted unrouted nets left"
}
if {[info exists ::env(ECO_NET_LIMIT)] && $rerouted > $::env(ECO_NET_LIMIT)} {
  error "eco: $rerouted nets rerouted, more than $::env(ECO_NET_LIMIT)"
}
set rerouted_file [open $layout_dir/eco_rerouted.txt w]
set kept_rerouted {}
dict for {name wire} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
    puts $rerouted_file $name
    if {[info exists ::env(ECO_KEEP_NETS)]} {
      foreach pattern $::env(ECO_KEEP_NETS) {
        if {[string match $pattern $name]} {
          lappend kept_rerouted $name
        }
      }
    }
  }
}
close $rerouted_file
if {[llength $kept_rerouted]} {
  error "eco: nets to keep were rerouted: $kept_rerouted"
}
if {[info exists ::env(ECO_KEEP_NETS)]} {
  puts "eco: no net of $::env(ECO_KEEP_NETS) rerouted"
}

report_slvt_share eco
save_stage 10_eco_route
