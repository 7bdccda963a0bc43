# First global placement, timing-driven at SS, for the scan stitch
source $::env(FLOW_DIR)/setup.tcl
open_stage 3_grid

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_placement -timing_driven -density $place_density

# Record store control flops
#
# They are spread over their box, legalized with the rest and then held, so
# that the placements after this one leave them there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set control_flops {}
foreach inst [$block getInsts] {
  if {[regexp $store_control_pattern [string map {\\ {}} [$inst getName]]]} {
    lappend control_flops $inst
  }
}
set expected [expr {[llength [macro_instances]] * 8}]
if {[llength $control_flops] != $expected} {
  error "place_global: [llength $control_flops] record store control flops found, $expected expected"
}

set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
set row_bottom [[$block getCoreArea] yMin]
lassign [lmap value $store_control_box {expr {round($value * $dbu)}}] left bottom right top
set columns [expr {int(ceil(sqrt([llength $control_flops] * double($right - $left) / ($top - $bottom))))}]
set rows [expr {int(ceil([llength $control_flops] / double($columns)))}]
set index 0
foreach inst $control_flops {
  set x [expr {$left + ($index % $columns) * ($right - $left) / $columns}]
  set y [expr {$bottom + ($index / $columns) * ($top - $bottom) / $rows}]
  set x [expr {$x - $x % $site_width}]
  set y [expr {$row_bottom + (($y - $row_bottom) / $row_height) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr index
}
detailed_placement
foreach inst $control_flops {
  $inst setPlacementStatus FIRM
}
puts "place_global: [llength $control_flops] record store control flops held in $columns columns and $rows rows"

estimate_parasitics -placement
report_stage "global placement"

save_stage 4_place_global
