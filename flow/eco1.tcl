# ECO 1: the changed cones of the new netlist (ECO_PATCH) into the routed release layout

# The new flops join leaves of the sticky bits' gate ancestry. Release 1.1
# left 80 - 57.4 ps (base_run17) and 80 - 52.7 ps (final_run9) of skew, and a
# leaf may spend half of that on its new clock pins and their wire.
set eco_sticky_register {u_status.sticky_error[0]$_DFF_P_}
set eco_skew_left_ps {base 22.6 final 27.3}
set eco_leaf_budget_share 0.5
set eco_wire_ff_per_um 0.25

# delay of one hold cell step at FF, to size the first pad
set eco_hold_cell_ps 12

# The repair estimates the new wires from their places, and the routed final
# revision came 28 ps under its estimate at the comparator of RANGE_ERROR bit
# 31 with the route stage's margin of 10 ps.
set eco_setup_margin_ps 40

# buffer between a tapped start net and the new loads
set eco_tap_buffer BUFx2_ASAP7_75t_R

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH)

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no cell $name in the start layout"
  }
  return $inst
}

proc eco_connect {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  # Start cells and nets are kept from the repair. A connection lifts that
  # for itself alone.
  set net [eco_net $net_name]
  set kept_net [$net isDoNotTouch]
  set kept_inst [$inst isDoNotTouch]
  set old_net [$iterm getNet]
  set kept_old [expr {$old_net ne "NULL" && [$old_net isDoNotTouch]}]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  if {$old_net ne "NULL"} {
    $old_net setDoNotTouch 0
    $iterm disconnect
    $old_net setDoNotTouch $kept_old
  }
  $iterm connect $net
  $net setDoNotTouch $kept_net
  $inst setDoNotTouch $kept_inst
}

# Names read back from the database carry the escapes of the netlist reader;
# the patch and the chain list use them plain.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc place_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock leaves and their gate ancestry
#
# A leaf's ancestry is the list of clock gates between its driver and the
# clock port. The new flops must share that of the sticky bits, which are
# ungated, because an invalid request opens no gate.
proc gate_ancestry {net} {
  set gates {}
  set seen 0
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || [incr seen] > 64} {
      error "eco1: clock net [$net getName] has no driver on the way to a port"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "eco1: clock net [$net getName] is driven by $master"
    }
  }
  return $gates
}

set sticky [eco_inst $eco_sticky_register]
set sticky_leaf [[$sticky findITerm CLK] getNet]
set sticky_gates [gate_ancestry $sticky_leaf]
puts "eco1: sticky register [plain_name $sticky] on leaf [$sticky_leaf getName], gates {$sticky_gates}"

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_leaf* [$net getName]]} {
    continue
  }
  set sinks {}
  set driver NULL
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [$iterm getInst]
    }
  }
  if {[llength $sinks] == 0 || $driver eq "NULL"} {
    continue
  }
  if {[gate_ancestry $net] ne $sticky_gates} {
    continue
  }
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [place_of $sink] sx sy
    set x [expr {$x + $sx}]
    set y [expr {$y + $sy}]
  }
  dict set leaves [$net getName] [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}] \
    [[[$driver getInst] getMaster] getName] $sinks]
}
puts "eco1: [dict size $leaves] register leaves with the sticky bits' gate ancestry"

# Start cells left without a load
set removed_cells {}
foreach cell [dict get $patch removed] {
  set inst [eco_inst [dict get $cell name]]
  if {[[$inst getMaster] getName] ne [dict get $cell master]} {
    error "eco1: [dict get $cell name] is a [[$inst getMaster] getName], the patch says [dict get $cell master]"
  }
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
}

# Start cells and nets are kept from the repair below, and get their own
# marks back at the end.
set start_kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend start_kept $inst
  }
}
set start_kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend start_kept_nets [$net getName]
  }
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
set start_cells [$block getInsts]

# New cells
set new_cells {}
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "eco1: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  dict for {pin net} [dict get $cell pins] {
    eco_connect $inst $pin $net
  }
  lappend new_cells $inst
}

# Rewired register inputs
foreach item [dict get $patch rewired] {
  set inst [eco_inst [dict get $item inst]]
  eco_connect $inst [dict get $item pin] [dict get $item to]
  puts "eco1: [dict get $item inst]/[dict get $item pin] from [dict get $item from] to [dict get $item to]"
}

# New flops, each the scan twin of the synthesized flop
set new_flops {}
foreach flop [dict get $patch flops] {
  set synthesized [dict get $flop master]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $synthesized -> drive vt]} {
    error "eco1: [dict get $flop name] is a $synthesized, which has no scan twin"
  }
  set name [string map {[ \\[ ] \\]} [dict get $flop name]]
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} [dict get $flop pins] {
    eco_connect $inst $pin $net
  }
  lappend new_cells $inst
  lappend new_flops $inst
}

# Taps
#
# A start net that the patch taps gets one buffer input beside its driver,
# and the buffer drives the new loads, so that no start path slows down.
set taps 0
foreach name [dict get $patch tapped] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco1: tapped net $name is not in the start layout"
  }
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[lsearch -exact $new_cells [$iterm getInst]] >= 0} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  if {$driver eq "NULL"} {
    error "eco1: tapped net $name has no driver"
  }
  set buffer [odb::dbInst_create $block [$db findMaster $eco_tap_buffer] eco1_tap_$taps]
  eco_connect $buffer A $name
  foreach iterm $loads {
    set pin [[$iterm getMTerm] getName]
    eco_connect [$iterm getInst] $pin eco1_tap_net_$taps
  }
  eco_connect $buffer Y eco1_tap_net_$taps
  lassign [place_of [$driver getInst]] x y
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  incr taps
}
puts "eco1: $taps tapped start nets buffered"

# Nets that lost every pin
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [$net getSigType] ni {POWER GROUND}} {
    puts "eco1: net [$net getName] left without pins is removed"
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}

# First places
#
# Each new cell starts at the mean place of the start cells on its nets, and
# cells that only meet other new cells follow in later passes. The legalizer
# then moves them into free sites with every start cell locked.
set placed {}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[$neighbour getPlacementStatus] in {PLACED LOCKED FIRM} || [dict exists $placed [$neighbour getName]]} {
          lassign [place_of $neighbour] nx ny
          set x [expr {$x + $nx}]
          set y [expr {$y + $ny}]
          incr count
        }
      }
    }
    if {$count} {
      set x [expr {$x / $count}]
      set y [expr {$y / $count}]
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "eco1: no place found for [$inst getName]"
  }
}

# The new cells are legalized before the clock leaves, chains and repairs
# are chosen, so that these see the places that the cells will keep.
proc legalize_new_cells {} {
  set locked {}
  foreach inst $::start_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new_cells

# Clock leaves of the new flops
#
# Each new flop takes the nearest leaf of the sticky bits' ancestry whose
# added delay stays inside its share of the skew budget: the leaf driver's
# delay slope times the new clock pins and their wire.
set slopes [dict get $patch clock_slopes_ps_per_ff]
set pin_ff [dict get $patch flop_clock_pin_ff]
set budget_ps [expr {[dict get $eco_skew_left_ps $::env(ECO_REVISION)] * $eco_leaf_budget_share}]
set added_ff {}
set leaf_of {}
foreach flop [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} $new_flops] {
  lassign [place_of $flop] fx fy
  set ranked {}
  dict for {name leaf} $leaves {
    lassign $leaf lx ly
    lappend ranked [list [expr {abs($fx - $lx) + abs($fy - $ly)}] $name]
  }
  set chosen ""
  foreach candidate [lsort -real -index 0 $ranked] {
    lassign $candidate distance name
    set master [lindex [dict get $leaves $name] 2]
    if {![dict exists $slopes $master]} {
      error "eco1: no delay slope for the leaf driver $master"
    }
    set wire_ff [expr {$distance / double([$block getDbUnitsPerMicron]) * $eco_wire_ff_per_um}]
    set total_ff [expr {([dict exists $added_ff $name] ? [dict get $added_ff $name] : 0.0) + $pin_ff + $wire_ff}]
    if {$total_ff * [dict get $slopes $master] <= $budget_ps} {
      set chosen $name
      dict set added_ff $name $total_ff
      break
    }
  }
  if {$chosen eq ""} {
    error "eco1: no leaf can take [plain_name $flop] inside $budget_ps ps"
  }
  eco_connect $flop CLK $chosen
  dict set leaf_of [plain_name $flop] $chosen
}

# The query that the clock stage's leaves stand for
foreach flop $new_flops {
  set leaf [[$flop findITerm CLK] getNet]
  set gates [gate_ancestry $leaf]
  if {$gates ne $sticky_gates} {
    error "eco1: [$flop getName] is on [$leaf getName] behind {$gates}, the sticky bits are behind {$sticky_gates}"
  }
}
dict for {name total_ff} $added_ff {
  set master [lindex [dict get $leaves $name] 2]
  set flops {}
  dict for {flop leaf} $leaf_of {
    if {$leaf eq $name} {
      lappend flops $flop
    }
  }
  puts [format "eco1: leaf %s (%s, %d sinks before) takes %d flops, %.2f fF, about %.1f ps of %.1f ps: %s" \
    $name $master [llength [lindex [dict get $leaves $name] 3]] [llength $flops] $total_ff \
    [expr {$total_ff * [dict get $slopes $master]}] $budget_ps [join $flops]]
}

# Scan chains
#
# A new flop goes into the chain of a flop on its own leaf, right behind the
# nearest one that has a successor, so that no chain ends on it and the ends
# stay at the frozen pins. It shifts its inverted output like every other.
set chain_file [open $::env(ECO_CHAINS_IN)]
set chains {}
foreach line [split [read $chain_file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line chain position name
  dict lappend chains $chain $name
}
close $chain_file
set chain_of {}
dict for {chain names} $chains {
  foreach name $names {
    dict set chain_of $name $chain
  }
}
foreach flop $new_flops {
  set leaf [[$flop findITerm CLK] getNet]
  lassign [place_of $flop] fx fy
  set best ""
  foreach iterm [$leaf getITerms] {
    set neighbour [$iterm getInst]
    set name [plain_name $neighbour]
    if {$neighbour eq $flop || ![dict exists $chain_of $name]} {
      continue
    }
    set names [dict get $chains [dict get $chain_of $name]]
    set index [lsearch -exact $names $name]
    if {$index == [llength $names] - 1} {
      continue
    }
    # The flop's successor should be on the same leaf too, or the new flop's
    # output would carry the shift path to wherever the chain goes next.
    set successor [eco_inst [lindex $names [expr {$index + 1}]]]
    set apart [expr {[[$successor findITerm CLK] getNet] ne $leaf}]
    lassign [place_of $neighbour] nx ny
    set distance [expr {abs($fx - $nx) + abs($fy - $ny)}]
    if {$best eq "" || $apart < [lindex $best 0] || ($apart == [lindex $best 0] && $distance < [lindex $best 1])} {
      set best [list $apart $distance $name]
    }
  }
  if {$best eq ""} {
    error "eco1: no chain flop on [$leaf getName] for [$flop getName]"
  }
  set before [lindex $best 2]
  set chain [dict get $chain_of $before]
  set names [dict get $chains $chain]
  set index [lsearch -exact $names $before]
  set after [eco_inst [lindex $names [expr {$index + 1}]]]
  set shift_in [[[$after findITerm SI] getNet] getName]
  eco_connect $flop SI $shift_in
  eco_connect $flop SE [[[[eco_inst $before] findITerm SE] getNet] getName]
  eco_connect $after SI [[[$flop findITerm QN] getNet] getName]
  dict set chains $chain [linsert $names [expr {$index + 1}] [plain_name $flop]]
  dict set chain_of [plain_name $flop] $chain
  puts "eco1: [plain_name $flop] joins chain $chain between $before and [plain_name $after]"
}
set chain_file [open $::env(ECO_CHAINS_OUT) w]
puts $chain_file "# chain position instance; each flop shifts its inverted output (QN) into the next SI"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $chain_file "$chain $position $name"
    incr position
  }
}
close $chain_file

# Setup on the changed cones
#
# Every start cell and net is kept from the repair, so it can only size the
# new cells and buffer the new nets. Start nets keep sign-off's parasitics,
# and the new ones are estimated from their places. The synthesis of the copy
# met a relaxed clock, since the whole design misses at its estimate, so the
# new cones can need the sizes that the layout's own repair gives the rest.
set locked {}
foreach inst $start_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_timing -setup -sequence size,buffer -skip_placing_again -setup_margin $eco_setup_margin_ps
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
legalize_new_cells

# Hold on the changed cones
#
# Only the endpoints that the patch made or rewired are looked at, and they
# get hold cells in front of them. Setup is only reported, since the new
# paths are short.
set endpoints {}
foreach item [dict get $patch rewired] {
  lappend endpoints [dict get $item inst]/[dict get $item pin]
}
foreach flop $new_flops {
  lappend endpoints [$flop getName]/D
  set next [[$flop findITerm QN] getNet]
  foreach iterm [$next getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend endpoints [[$iterm getInst] getName]/SI
    }
  }
  lappend endpoints [$flop getName]/SI
}
set endpoints [lsort -unique $endpoints]
puts "eco1: [llength $endpoints] endpoints of the changed cones"
proc endpoint_pin {name} {
  return [get_pins [string map {\\ {}} $name]]
}
set pad 0
with_hold_cells {
  for {set round 0} {$round < 4} {incr round} {
    set padded 0
    foreach name $endpoints {
      set pin [endpoint_pin $name]
      set slack [get_property $pin slack_min]
      if {$slack eq "INF" || $slack >= $hold_margin_ps} {
        continue
      }
      set need [expr {$hold_margin_ps - $slack}]
      set cell [lindex $hold_cells [expr {min(3, int($need / $eco_hold_cell_ps))}]]
      insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name eco1_hold_$pad -net_name eco1_hold_net_$pad
      puts [format "eco1: %s hold %.1f ps, %s added" $name [expr {$slack}] $cell]
      incr pad
      incr padded
    }
    if {$padded == 0} {
      break
    }
  }
}
foreach name $endpoints {
  set pin [endpoint_pin $name]
  puts [format "eco1: %s setup %.1f ps, hold %.1f ps" $name \
    [expr {[get_property $pin slack_max]}] [expr {[get_property $pin slack_min]}]]
}
puts "eco1: [llength $removed_cells] cells removed, [llength $new_cells] added, $pad hold cells"

# the start marks again
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach object $start_kept {
  $object setDoNotTouch 1
}
foreach name $start_kept_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
