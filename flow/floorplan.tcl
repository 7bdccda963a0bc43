# Outline, macro columns, rows, taps and pins
source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(NETLIST)
link_design jpp_slice
read_constraints
set_wire_values

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# macro clock gates at their drive
set gate_master [$db findMaster $macro_gate_cell]
set macro_gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] &&
      [regexp $macro_gate_pattern [string map {\\ {}} [$inst getName]]]} {
    $inst swapMaster $gate_master
    incr macro_gates
  }
}
if {$macro_gates != [llength [macro_instances]]} {
  error "floorplan: $macro_gates macro clock gates for [llength [macro_instances]] macros"
}

# cell area, flops at their scan twins
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# The derived outline is printed beside the frozen one for reference. Core
# height follows from (aspect * H_die - 2m) * (H_die - 2m) = core area, rounded
# to 2.16 um, a whole number of rows (0.27) and M4 tracks (0.048), so that the
# macro columns, flush with the top, keep their pins on track.
set m $core_margin
set a $die_aspect
set base_utilization [dict get $start_utilization base]
set core_target [expr {$macro_area + $cell_area / $base_utilization}]
set derived_height [expr {(($a + 1) * $m + sqrt(pow(($a + 1) * $m, 2) - $a * (4 * $m * $m - $core_target))) / $a}]
set derived_height [expr {round(($derived_height - 2 * $m) / 2.16) * 2.16 + 2 * $m}]
set derived_width [expr {round($a * $derived_height / 0.432) * 0.432}]

lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $m}]
set core_height [expr {$die_height - 2 * $m}]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]

puts [format "floorplan: %d flops counted at their scan twins" $flops]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: this netlist at %.0f%% would take a die of %.3f x %.3f um" \
  [expr {100 * $base_utilization}] $derived_width $derived_height]
puts [format "floorplan: frozen die %.3f x %.3f um (%.4f:1), core %.3f x %.3f um at (%.2f, %.2f)" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $m $m]
puts [format "floorplan: starting utilization %.2f%% = %.1f / (%.1f - %.1f)" \
  [expr {100 * $utilization}] $cell_area $core_area $macro_area]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macro columns
set macro_master_db [$db findMaster $macro_master]
set macro_width [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_db getHeight] / double($dbu)}]
set column_count [llength $macro_columns]
set spare [expr {$core_width - $column_count * $macro_width}]
set weight_sum [tcl::mathop::+ {*}[dict values $channel_weights]]
set core_left $m
set core_top [expr {$m + $core_height}]
set column_height [expr {$macro_heights * $macro_height + ($macro_heights - 1) * $macro_gap}]
set column_bottom [expr {$core_top - $column_height}]
if {$column_bottom - $m < $min_band_height} {
  error "floorplan: the band below the macros is [expr {$column_bottom - $m}] um high"
}

# Pairs face each other across a channel, and neighbouring pairs touch.
# Channel edges go on the site grid, and the last column is flush east.
set column_x [list $core_left]
set x $core_left
foreach {name weight} $channel_weights {
  set width [expr {$spare * $weight / $weight_sum}]
  set right_x [expr {round(($x + $macro_width + $width) / 0.054) * 0.054}]
  lappend column_x $right_x
  if {[llength $column_x] < $column_count} {
    lappend column_x [expr {$right_x + $macro_width}]
  }
  set x [expr {$right_x + $macro_width}]
}
lset column_x end [expr {$core_left + $core_width - $macro_width}]

set placed 0
foreach inst [macro_instances] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp $macro_name_pattern $name -> row third]} {
    error "floorplan: macro $name does not match $macro_name_pattern"
  }
  set column -1
  for {set c 0} {$c < $column_count} {incr c} {
    lassign [lindex $macro_columns $c] column_third column_rows orient
    set height [lsearch $column_rows $row]
    if {$column_third == $third && $height >= 0} {
      set column $c
      break
    }
  }
  if {$column < 0} {
    error "floorplan: no column holds row $row of third $third"
  }
  set x [lindex $column_x $column]
  set y [expr {$column_bottom + $height * ($macro_height + $macro_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-50s row %d third %d column %d height %d at (%.3f, %.3f) %s" \
    $name $row $third $column $height $x $y $orient]
  incr placed
}
if {$placed != $column_count * $macro_heights} {
  error "floorplan: $placed macros placed, [expr {$column_count * $macro_heights}] planned"
}

# rows, halos and taps
lassign $macro_halo halo_x halo_y
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

dict for {name box} [region_boxes] {
  lassign $box left bottom right top
  puts [format "floorplan: region %-6s from (%.3f, %.3f) to (%.3f, %.3f), %.1f um2" $name \
    [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
    [expr {$right / double($dbu)}] [expr {$top / double($dbu)}] \
    [expr {($right - $left) * ($top - $bottom) / double($dbu * $dbu)}]]
}

# pins
# Both revisions take the pins frozen from the base floorplan. The file gives
# boxes at 1000 units to the micron.
proc frozen_pin {name layer status left bottom right top} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "floorplan: frozen pin $name is not a port of the netlist"
  }
  set scale [expr {[$block getDbUnitsPerMicron] / 1000}]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
    [expr {$left * $scale}] [expr {$bottom * $scale}] [expr {$right * $scale}] [expr {$top * $scale}]
  $bpin setPlacementStatus [string map {FIXED FIRM} $status]
}
source $flow_dir/pins.tcl

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] != 1} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: [llength $unplaced] ports without exactly one frozen pin, first [lindex $unplaced 0]"
}

save_stage 1_floorplan 1
