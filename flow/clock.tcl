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
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set name [string map {\\ {}} [$inst getName]]
    lappend gates [list [expr {![string match u_ctrl_clock.* $name]}] $name $inst]
  }
}
if {[llength $gates] != 6} {
  error "clock: [llength $gates] clock gates found, 6 planned"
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
foreach gate $gates {
  set inst [lindex $gate 2]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "clock: %-32s at (%.3f, %.3f)" [lindex $gate 1] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# The macros' clock pins leave the net while the tree is built and are hung
# on its register leaves afterwards. On one macro tree they would be clocked
# well ahead of their flops and need far more hold buffers.
set macro_clocks {}
foreach inst [macro_instances] {
  set iterm [$inst findITerm clk]
  lappend macro_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}

clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_tree_buffers \
  -max_skew $clock_skew_aim_ps

# leaf nets of each macro's tree, by the flop clock pins that they drive
proc clock_leaves {net} {
  set leaves {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set drives_flops 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isClocked]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isClocked] && [$master isSequential]} {
          set drives_flops 1
        } elseif {[regexp {^(BUF|CKINV|INV)} [$master getName]] && [$iterm isInputSignal]} {
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
      if {$drives_flops} {
        lappend leaves $net
      }
    }
    set front $next
  }
  return $leaves
}

# Each macro gets a buffer of its own, driven from the net above the nearest
# leaf, so that it is clocked about as that leaf's flops are. The buffer stands
# beside the leaf buffer and drives the wire to the macro itself. Placed at
# the macro, it hung up to 130 um of wire on the leaf's input, and the flops of
# that leaf came 50 to 65 ps late, outside the port skew window.
# The leaves are listed before any macro buffer is added.
foreach macro_clock $macro_clocks {
  set root [lindex $macro_clock 1]
  if {![info exists leaves($root)]} {
    set leaves($root) [clock_leaves $root]
  }
}
set index 0
foreach macro_clock $macro_clocks {
  lassign $macro_clock iterm root
  lassign [$iterm getAvgXY] - x y
  set best ""
  set best_distance 0
  foreach leaf $leaves($root) {
    lassign [[$leaf getFirstOutput] getAvgXY] - leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock: no register leaf under [$root getName]"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] "macro_clock_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set leaf_box [$leaf_buffer getBBox]
  $buffer setLocation [$leaf_box xMax] [$leaf_box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "clock: [string map {\\ {}} [[$iterm getInst] getName]] beside leaf %s, %.1f um away" \
    [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
global_connect
detailed_placement

# Port budgets count from the mean register arrival, which exists only now.
estimate_parasitics -placement
set ::clock_tree_built 1
read_budgets
report_clock_skew -digits 1
report_stage "clock tree"

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 1
report_stage "clock tree repaired"
save_stage 7_clock
