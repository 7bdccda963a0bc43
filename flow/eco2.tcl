# ECO 2 in metal: the mapped patch (ECO_PATCH) built from the spare cells of
# the recorded 11_spare, with no cell added, moved, resized or removed. The
# changed nets are routed afterwards with every other wire held (route_held.tcl).
source $::env(FLOW_DIR)/setup.tcl
open_stage 11_spare 1
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The new flop joins a leaf that clocks the other GATE_ENABLE bits.
set eco_register_pattern {u_control_regs.gate_enable\[*}
set eco_control_gate {u_ctrl_clock.u_gate.u_icg}

# The net to the 18 macro gates runs west to east through the channels, one
# spare buffer for the gates of each channel.
set eco_tree_buffer BUFx6f_ASAP7_75t_R

# A branch of the launching buffer longer than this gets a repeater halfway:
# the 320 um branch to channel z of the final revision took 585 ps at SS
# on its own.
set eco_repeater_um 150

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc place_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco2: no cell $name in 11_spare"
  }
  return $inst
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# A connection lifts dont_touch for itself alone, as on the tie nets.
proc eco_connect {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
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

set cells_before [cell_places]
set pins_before [net_pins]

# Free spares by master
set free_spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![string match spare_*_tie* $name]} {
    dict lappend free_spares [[$inst getMaster] getName] $inst
  }
}
set used {}

proc take_spare {master target_x target_y purpose} {
  if {![dict exists $::free_spares $master] || [llength [dict get $::free_spares $master]] == 0} {
    error "eco2: no spare $master left for $purpose"
  }
  set best ""
  foreach inst [dict get $::free_spares $master] {
    lassign [place_of $inst] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  return [claim_spare [lindex $best 1] $purpose]
}

proc claim_spare {inst purpose} {
  set master [[$inst getMaster] getName]
  dict set ::free_spares $master [lsearch -all -inline -not -exact [dict get $::free_spares $master] $inst]

  # inputs off their tie nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_tie_* [$net getName]]} {
      $net setDoNotTouch 0
      $inst setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
    }
  }
  lappend ::used [list $inst $purpose]
  return $inst
}

# The new flop
#
# It takes the spare flop nearest the GATE_ENABLE flops, and the leaf of
# theirs whose driver lies nearest to it.
set registers {}
foreach inst [$block getInsts] {
  if {[string match $eco_register_pattern [plain_name $inst]]} {
    lappend registers $inst
  }
}
if {[llength $registers] == 0} {
  error "eco2: no GATE_ENABLE flop"
}
set sum_x 0
set sum_y 0
foreach inst $registers {
  lassign [place_of $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $registers]}]
set centre_y [expr {$sum_y / [llength $registers]}]
if {[llength [dict get $patch flops]] != 1} {
  error "eco2: the patch holds [llength [dict get $patch flops]] new flops, the stage builds one"
}
set flop_patch [lindex [dict get $patch flops] 0]
set flop [take_spare SDFHx1_ASAP7_75t_R $centre_x $centre_y "flop [dict get $flop_patch name]"]
lassign [place_of $flop] flop_x flop_y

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
      error "eco2: clock net [$net getName] has no driver on the way to a port"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [plain_name $inst]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "eco2: clock net [$net getName] is driven by $master"
    }
  }
  return $gates
}

set leaf ""
foreach inst $registers {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [place_of [$iterm getInst]] x y
      set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
      if {$leaf eq "" || $distance < [lindex $leaf 0]} {
        set leaf [list $distance $net]
      }
    }
  }
}
set leaf [lindex $leaf 1]
set ancestry [gate_ancestry $leaf]
if {$eco_control_gate ni $ancestry} {
  error "eco2: leaf [$leaf getName] is not behind the control clock gate: {$ancestry}"
}
set leaf_sinks {}
foreach iterm [$leaf getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend leaf_sinks [plain_name [$iterm getInst]]
  }
}
puts "eco2: leaf [$leaf getName] with [llength $leaf_sinks] sinks, gates {$ancestry}"
eco_connect $flop CLK [$leaf getName]
dict for {pin net} [dict get $flop_patch pins] {
  eco_connect $flop $pin $net
}

proc is_macro_gate {item} {
  return [expr {[string match *u_macro_gate.u_icg [dict get $item inst]] && [dict get $item pin] eq "SE"}]
}

# Gates of the cone
#
# A cell takes the nearest free spare of its kind to the pins of its input
# nets that already have a place (start nets, the flop and cells already
# taken), or else to its loads, so that the logic is built beside its
# sources and the strong buffers drive the long wires. The cell with the
# most known inputs goes first.
set rewired_at {}
foreach item [dict get $patch rewired] {
  if {![is_macro_gate $item]} {
    dict lappend rewired_at [dict get $item to] [eco_inst [dict get $item inst]]
  }
}

proc counted {inst} {
  return [expr {![string match spare_* [$inst getName]] || [$inst getName] eq [$::flop getName]}]
}

# where a net is driven from, and where its loads are
proc driver_places {name} {
  if {[dict exists $::driver_at $name]} {
    return [list [dict get $::driver_at $name]]
  }
  set places {}
  set net [$::block findNet $name]
  if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [counted [$iterm getInst]]} {
        lappend places [place_of [$iterm getInst]]
      }
    }
  }
  return $places
}

proc load_places {name} {
  set places {}
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [counted [$iterm getInst]]} {
        lappend places [place_of [$iterm getInst]]
      }
    }
  }
  if {[dict exists $::rewired_at $name]} {
    foreach inst [dict get $::rewired_at $name] {
      lappend places [place_of $inst]
    }
  }
  if {[dict exists $::load_at $name]} {
    lappend places {*}[dict get $::load_at $name]
  }
  return $places
}

# A cell that reads scan_en takes the scan enable net of the nearest scan
# flop, a leaf of the port's buffer tree, as the other loads do.
set scan_enable_port scan_en
proc scan_enable_leaf {inst} {
  lassign [place_of $inst] x y
  set best ""
  foreach other [$::block getInsts] {
    if {[string match spare_* [$other getName]] || ![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    lassign [place_of $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [[$other findITerm SE] getNet]]
    }
  }
  return [lindex $best 1]
}

set driver_at {}
set load_at {}
set waiting [dict get $patch cells]
while {[llength $waiting]} {
  set best ""
  foreach cell $waiting {
    set inputs {}
    set outputs {}
    dict for {pin net} [dict get $cell pins] {
      if {$pin in {Y}} {
        lappend outputs {*}[load_places $net]
      } else {
        lappend inputs {*}[driver_places $net]
      }
    }
    set places [expr {[llength $inputs] ? $inputs : $outputs}]
    if {$best eq "" || [llength $inputs] > [lindex $best 2]} {
      set best [list $cell $places [llength $inputs]]
    }
  }
  lassign $best cell places known
  if {[llength $places] == 0} {
    set places [list [list $flop_x $flop_y]]
  }
  set sum_x 0
  set sum_y 0
  foreach place $places {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  set inst [take_spare [dict get $cell master] [expr {$sum_x / [llength $places]}] \
    [expr {$sum_y / [llength $places]}] "cell [dict get $cell name]"]
  dict for {pin net} [dict get $cell pins] {
    if {$net eq $scan_enable_port} {
      set net [scan_enable_leaf $inst]
      puts "eco2: [$inst getName]/$pin reads $scan_enable_port from [$net getName]"
      set net [$net getName]
    }
    eco_connect $inst $pin $net
    if {$pin in {Y}} {
      dict set driver_at $net [place_of $inst]
    } else {
      dict lappend load_at $net [place_of $inst]
    }
  }
  set waiting [lsearch -all -inline -not -exact $waiting $cell]
}

# The net to the macro gates
#
# Its gates go by channel. The cone's output drives a launching buffer for
# each channel beside it, which drives one spare buffer amid the channel's
# gates, through a repeater where the branch is long.
set gate_pins {}
foreach item [dict get $patch rewired] {
  if {[is_macro_gate $item]} {
    dict lappend gate_pins [dict get $item to] [eco_inst [dict get $item inst]]
  }
}
if {[dict size $gate_pins] != 1 || [llength [lindex [dict values $gate_pins] 0]] != 18} {
  error "eco2: the patch does not move the test enables of the 18 macro gates onto one net"
}
set root [lindex [dict keys $gate_pins] 0]
set gates [lindex [dict values $gate_pins] 0]
set root_driver ""
foreach iterm [[$block findNet $root] getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_driver [$iterm getInst]
  }
}
if {$root_driver eq ""} {
  error "eco2: the net $root to the macro gates has no driver"
}
lassign [place_of $root_driver] root_x root_y
set placed_gates 0
set index 0
dict for {name box} [region_boxes] {
  if {$name eq "band"} {
    continue
  }
  lassign $box left bottom right top
  set members {}
  foreach gate $gates {
    lassign [place_of $gate] x y
    if {$x >= $left - 40 * $dbu && $x <= $right + 40 * $dbu} {
      lappend members $gate
    }
  }
  if {[llength $members] == 0} {
    continue
  }
  incr placed_gates [llength $members]
  set sum_x 0
  set sum_y 0
  foreach gate $members {
    lassign [place_of $gate] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [take_spare $eco_tree_buffer [expr {$sum_x / [llength $members]}] \
    [expr {$sum_y / [llength $members]}] "macro gate buffer, channel $name"]

  # Each channel has a launching buffer of its own beside the cone's output.
  set launcher [take_spare $eco_tree_buffer $root_x $root_y "macro gate launching buffer, channel $name"]
  set feed eco2_macro_test_enable_${name}_launch
  eco_connect $launcher A $root
  eco_connect $launcher Y $feed
  lassign [place_of $launcher] lx ly
  puts [format "eco2: macro gate launching buffer %s at %.1f %.1f for channel %s" [$launcher getName] \
    [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] $name]

  # A branch longer than eco_repeater_um gets a repeater on the way, the
  # free spare buffer that splits it most evenly with the least detour.
  lassign [place_of $buffer] bx by
  set direct [expr {abs($bx - $lx) + abs($by - $ly)}]
  if {$direct > $eco_repeater_um * $dbu} {
    set best ""
    foreach candidate [dict get $free_spares $eco_tree_buffer] {
      lassign [place_of $candidate] cx cy
      set first [expr {abs($cx - $lx) + abs($cy - $ly)}]
      set second [expr {abs($bx - $cx) + abs($by - $cy)}]
      set score [expr {max($first, $second) + 2 * ($first + $second - $direct)}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $candidate]
      }
    }
    if {$best eq ""} {
      error "eco2: no spare $eco_tree_buffer left for the repeater to channel $name"
    }
    set repeater [claim_spare [lindex $best 1] "macro gate repeater, channel $name"]
    eco_connect $repeater A $feed
    set feed eco2_macro_test_enable_${name}_feed
    eco_connect $repeater Y $feed
    lassign [place_of $repeater] rx ry
    puts [format "eco2: macro gate repeater %s at %.1f %.1f on the branch to channel %s" [$repeater getName] \
      [expr {$rx / double($dbu)}] [expr {$ry / double($dbu)}] $name]
  }
  eco_connect $buffer A $feed
  eco_connect $buffer Y eco2_macro_test_enable_$name
  foreach gate $members {
    eco_connect $gate SE eco2_macro_test_enable_$name
  }
  lassign [place_of $buffer] x y
  puts [format "eco2: macro gate buffer %s at %.1f %.1f drives the %d gates of channel %s" [$buffer getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $members] $name]
}
if {$placed_gates != 18} {
  error "eco2: $placed_gates of the 18 macro gates lie in a channel"
}

# Rewired pins, the macro gates' already on their buffers
foreach item [dict get $patch rewired] {
  if {![is_macro_gate $item]} {
    eco_connect [eco_inst [dict get $item inst]] [dict get $item pin] [dict get $item to]
  }
}

# Scan chain
#
# The flop goes behind a chain flop of its leaf whose successor shares the
# leaf, by metal, and shifts its inverted output like every other.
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
  set successor [eco_inst [lindex $names [expr {$index + 1}]]]
  set apart [expr {[[$successor findITerm CLK] getNet] ne $leaf}]
  lassign [place_of $neighbour] nx ny
  set distance [expr {abs($flop_x - $nx) + abs($flop_y - $ny)}]
  if {$best eq "" || $apart < [lindex $best 0] || ($apart == [lindex $best 0] && $distance < [lindex $best 1])} {
    set best [list $apart $distance $name]
  }
}
if {$best eq ""} {
  error "eco2: no chain flop on [$leaf getName] for [$flop getName]"
}
set before [lindex $best 2]
set chain [dict get $chain_of $before]
set names [dict get $chains $chain]
set index [lsearch -exact $names $before]
set after [eco_inst [lindex $names [expr {$index + 1}]]]
eco_connect $flop SI [[[$after findITerm SI] getNet] getName]
eco_connect $flop SE [[[[eco_inst $before] findITerm SE] getNet] getName]
eco_connect $after SI [[[$flop findITerm QN] getNet] getName]
dict set chains $chain [linsert $names [expr {$index + 1}] [plain_name $flop]]
puts "eco2: [plain_name $flop] joins chain $chain between $before and [plain_name $after]"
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

# Spares used, with their distance from their loads
foreach entry $used {
  lassign $entry inst purpose
  lassign [place_of $inst] x y
  set far 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $inst} {
        lassign [place_of [$load getInst]] lx ly
        set far [expr {max($far, abs($lx - $x) + abs($ly - $y))}]
      }
    }
  }
  puts [format "eco2: used %s %s for %s, at %.1f %.1f, farthest load %.1f um" [$inst getName] \
    [[$inst getMaster] getName] $purpose [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {$far / double($dbu)}]]
}

# No cell added, moved, resized or removed
if {[cell_places] ne $cells_before} {
  error "eco2: the cells of 11_spare changed"
}

# Nets whose pins changed, for the router
set pins_after [net_pins]
set changed {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend changed $name
  }
}
dict for {name pins} $pins_before {
  if {![dict exists $pins_after $name]} {
    error "eco2: net $name was removed"
  }
}
set record [open $layout_dir/eco2_nets.txt w]
puts $record [join [lsort $changed] \n]
close $record
set clock_nets {}
foreach name $changed {
  if {[[$block findNet $name] getSigType] eq "CLOCK" || [string match clknet* $name]} {
    lappend clock_nets $name
  }
}
puts "eco2: [llength $used] spares used, [llength $changed] nets with changed pins, clock nets {$clock_nets}"
if {$clock_nets ne [list [$leaf getName]]} {
  error "eco2: clock nets changed other than the new flop's leaf: $clock_nets"
}
set record [open $layout_dir/eco2_clock_nets.txt w]
puts $record [$leaf getName]
close $record
save_stage 12_eco2_place 1
