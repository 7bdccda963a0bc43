# Clock gates at the root, the clock tree, then repair against the built tree
source $::env(FLOW_DIR)/setup.tcl
open_stage 6_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Clock gates
#
# The gates stand beside the clk pin, so that the ungated part of the tree
# stays short. The control gate comes first, nearest the west pins, and the
# datapath gates follow east of it in a row.
#
# The refill gate is the exception. Its enable comes from the refill_valid
# pin on the north edge with a port budget counted from the mean register
# arrival, which left no time for the wire down to the root (-127 ps after
# the tree). It stands under that pin instead, among its own registers, and
# its later clock there adds to the gating check.
set clock_pin [$block findBTerm clk]
lassign [$clock_pin getFirstPinLocation] found pin_x pin_y
if {!$found} {
  error "clock: the clk pin is not placed"
}
set gates {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $macro_gate_pattern $name]} {
      lappend macro_gates $inst
    } else {
      lappend gates [list [expr {![string match u_ctrl_clock.* $name]}] $name $inst]
    }
  }
}
if {[llength $gates] != 6} {
  error "clock: [llength $gates] clock gates found, 6 planned"
}
if {[llength $macro_gates] != [llength [macro_instances]]} {
  error "clock: [llength $macro_gates] macro clock gates for [llength [macro_instances]] macros"
}
set x [expr {[[$block getCoreArea] xMin] + 2 * $dbu}]
foreach gate [lsort -index 0 -integer $gates] {
  set inst [lindex $gate 2]
  if {[string match $refill_gate_name [lindex $gate 1]]} {
    set enable_pin [$block findBTerm $refill_gate_pin]
    lassign [$enable_pin getFirstPinLocation] found enable_x enable_y
    if {!$found} {
      error "clock: the $refill_gate_pin pin is not placed"
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    $inst setLocation $enable_x [expr {[[$block getCoreArea] yMax] - 2 * $row_height}]
    $inst setPlacementStatus PLACED
    continue
  }
  $inst setLocation $x $pin_y
  $inst setPlacementStatus PLACED
  set x [expr {$x + [[$inst getMaster] getWidth] + $dbu / 2}]
}

detailed_placement
foreach gate [concat $gates [lmap inst $macro_gates {list 1 [string map {\\ {}} [$inst getName]] $inst}]] {
  set inst [lindex $gate 2]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "clock: %-56s %-18s at (%.3f, %.3f)" [lindex $gate 1] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# The macro gates' clock pins are sinks of the core tree, and the builder
# takes each gate's own delay out of the branch above it, so that the macro
# pins are balanced with the registers. The macro view gives no insertion
# delay, which is right for it: its setup and clock-to-output arcs start at
# the pin.
build_clock_tree $clock_buffer $clock_tree_buffers $clock_skew_aim_ps

# The builder hangs each macro pin on a BUFx12 behind its gate. The gate
# alone drives the pin within the view's slew, and the buffer took the macro
# clock 24 ps later than the write-data registers at FF, which then missed
# hold into the macros at sign-off. The buffers are taken out.
set removed 0
foreach inst $macro_gates {
  set gated [[$inst findITerm GCLK] getNet]
  set loads [lsearch -all -inline -not -exact [$gated getITerms] [$inst findITerm GCLK]]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set output [[$buffer findITerm Y] getNet]
  set pins [lsearch -all -inline -not -exact [$output getITerms] [$buffer findITerm Y]]
  if {[llength $pins] != 1 || ![[[[lindex $pins 0] getInst] getMaster] isBlock]} {
    continue
  }
  set pin [lindex $pins 0]
  $pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $pin connect $gated
  incr removed
}
puts "clock: $removed buffers between macro clock gates and macro clock pins removed"
global_connect
detailed_placement

# Scan chains in leaf order
#
# The chains were stitched by location before the tree existed, so a chain
# stepped between leaves whose arrivals differ by up to 60 ps, and hold repair
# padded many of those steps. Each chain keeps its flops and its ends, and
# its flops are taken leaf by leaf: the leaves in the order in which the chain
# reached them, and the flops of a leaf by nearest neighbour.
proc leaf_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock: [$flop getName] has an undriven clock"
  }
  return [[$driver getInst] getName]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc avoided_end {inst} {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $::scan_end_avoid {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [string map {\\ {}} [$inst getName]] $inst
  }
}
set placed_chains {}
set chain_file [open $layout_dir/scan_chains_placed.txt]
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    if {![dict exists $scan_flops $name]} {
      error "clock: chain $chain holds $name, which is no scan flop"
    }
    dict lappend placed_chains $chain [dict get $scan_flops $name]
  }
}
close $chain_file
if {[dict size $placed_chains] != $scan_chains} {
  error "clock: [dict size $placed_chains] chains read, $scan_chains planned"
}

set chain_file [open $layout_dir/scan_chains.txt w]
puts $chain_file "# chain position instance; each flop shifts its inverted output (QN) into the next SI"
set steps_before 0
set steps_after 0
dict for {chain flops} $placed_chains {
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set out_buffer [$block findInst scan_out_buffer_$chain]
  if {$head eq "NULL" || $out_buffer eq "NULL"} {
    error "clock: chain $chain has no head net or no output buffer"
  }

  # leaves in the order in which the chain reached them
  set groups {}
  set previous ""
  set position 0
  foreach flop $flops {
    set leaf [leaf_of $flop]
    if {$leaf ne $previous} {
      incr steps_before
    }
    set previous $leaf
    dict lappend groups $leaf $flop
    dict lappend reached $leaf $position
    incr position
  }
  set leaves [lsort -real -index 1 [lmap leaf [dict keys $groups] {
    set positions [dict get $reached $leaf]
    list $leaf [expr {[tcl::mathop::+ {*}$positions] / double([llength $positions])}]
  }]]
  unset reached

  # flops of each leaf by nearest neighbour, from where the chain stands
  set order {}
  lassign [centre_of [lindex $flops 0]] at_x at_y
  foreach entry $leaves {
    set left [dict get $groups [lindex $entry 0]]
    while {[llength $left]} {
      set best 0
      set best_distance Inf
      set index 0
      foreach flop $left {
        lassign [centre_of $flop] x y
        set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $flop
      lassign [centre_of $flop] at_x at_y
    }
    incr steps_after
  }

  # A chain neither starts nor ends on a reset boundary register.
  set size [llength $order]
  foreach end [list 0 [expr {$size - 1}]] step {1 -1} {
    set inner $end
    while {[avoided_end [lindex $order $inner]]} {
      incr inner $step
    }
    set swap [lindex $order $end]
    lset order $end [lindex $order $inner]
    lset order $inner $swap
  }

  # stitching again
  foreach flop $order {
    [$flop findITerm SI] disconnect
  }
  set previous $head
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $chain_file "$chain $position [string map {\\ {}} [$flop getName]]"
    incr position
  }
  set buffer_input [$out_buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous
}
close $chain_file

# Buffers that drove only a scan input before go, as do their nets.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isFixed]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set found 1
  }
}
puts "clock: the scan chains run through $steps_before leaf segments before, $steps_after after; $removed unloaded buffers removed"

# Port budgets count from the mean register arrival, which exists only now.
estimate_parasitics -placement
set ::clock_tree_built 1
read_budgets
report_clock_skew -digits 1
report_stage "clock tree"

repair_timing -setup
repair_hold $hold_margin_ps
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 1
report_stage "clock tree repaired"
save_stage 7_clock
