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

# The macros' clock pins stay on the net, so the tree builder balances
# them with the registers. Their view gives no insertion delay, which is
# right for it: its setup and clock-to-output arcs start at the pin.
build_clock_tree $clock_buffer $clock_tree_buffers $clock_skew_aim_ps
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
