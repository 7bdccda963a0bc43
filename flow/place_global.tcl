# First global placement, timing-driven at SS, for the scan stitch
source $::env(FLOW_DIR)/setup.tcl
open_stage 3_grid

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_placement -timing_driven -density $place_density

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set held {}

# Macro clock gates
#
# Each gate stands in the channel just outside the halo, level with its
# macro's clock pin, so that its gated net is a few microns long.
set macro_gates {}
foreach inst [$block getInsts] {
  if {[regexp $macro_gate_pattern [string map {\\ {}} [$inst getName]]]} {
    lappend macro_gates $inst
  }
}
if {[llength $macro_gates] != [llength [macro_instances]]} {
  error "place_global: [llength $macro_gates] macro clock gates for [llength [macro_instances]] macros"
}
lassign $macro_halo halo_x halo_y
foreach inst $macro_gates {
  set iterms [[[$inst findITerm GCLK] getNet] getITerms]
  set pin [lindex $iterms [lsearch -exact [lmap iterm $iterms {[[$iterm getInst] getMaster] isBlock}] 1]]
  if {[llength $iterms] != 2 || $pin eq ""} {
    error "place_global: [$inst getName] does not drive exactly one macro clock pin"
  }
  set macro_box [[$pin getInst] getBBox]
  lassign [$pin getAvgXY] found pin_x pin_y
  if {!$found} {
    error "place_global: no location for the clock pin of [[$pin getInst] getName]"
  }
  set width [[$inst getMaster] getWidth]
  set halo [expr {round($halo_x * $dbu)}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $halo - $width}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  $inst setLocation $x [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend held $inst
}

# Record store control flops
#
# They are spread over their box beside the request pins.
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
  lappend held $inst
  incr index
}

# Placement refined around the held cells
#
# The gates and control flops are legalized with the rest and held, and the
# placement is refined around them. When the gates were moved only at the
# clock stage, 18 port registers of the base revision sat in channel X on
# leaves up to 60 ps after the mean arrival, over the port window.
detailed_placement
foreach inst $held {
  $inst setPlacementStatus FIRM
}
puts "place_global: [llength $macro_gates] macro clock gates held beside their clock pins"
puts "place_global: [llength $control_flops] record store control flops held in $columns columns and $rows rows"
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
report_stage "global placement"
save_stage 4_place_global
