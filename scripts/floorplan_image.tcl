# Floorplan picture of a routed layout: macro columns, channels, band and pin groups

set platform $::env(PLATFORM_DIR)
set image $::env(LAYOUT_IMAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set die_left [microns [$die xMin]]
set die_bottom [microns [$die yMin]]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]

# Wires and supply shapes stay hidden, so that the picture shows where the
# cells stand. Pin markers only draw with the signal nets on.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls "Misc/Labels" visible true

# standard cells
# The viewer leaves out instances smaller than a pixel, and a row is about
# one pixel high here, so the cells are drawn as a highlight group instead.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  gui::highlight_inst [$inst getName] 5
}

# macros
set columns {}
set column_bottom $die_top
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {u_row\[([0-9]+)\]\.u_third\[([0-9]+)\]} $name -> row third]} {
    continue
  }
  gui::highlight_inst [$inst getName] 7
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set right [microns [$box xMax]]
  set x [expr {($left + $right) / 2}]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  add_label -position [list $x [expr {$y + 3}]] -anchor center -color white -size 10 "row $row"
  add_label -position [list $x [expr {$y - 3}]] -anchor center -color white -size 10 "third $third"
  dict set columns $left $right
  set column_bottom [expr {min($column_bottom, [microns [$box yMin]])}]
}

# channels and band
# Pairs of columns abut, so a gap between columns is a channel.
set channel_names {X centre Z}
set channel 0
set previous_right {}
set y [expr {($column_bottom + $die_top) / 2}]
foreach left [lsort -real [dict keys $columns]] {
  if {$previous_right ne {} && $left - $previous_right > 2.0} {
    set x [expr {($left + $previous_right) / 2}]
    add_label -position [list $x [expr {$y + 3}]] -anchor center -color white -size 9 channel
    add_label -position [list $x [expr {$y - 3}]] -anchor center -color white -size 9 [lindex $channel_names $channel]
    incr channel
  }
  set previous_right [dict get $columns $left]
}
add_label -position [list [expr {($die_left + $die_right) / 2}] [expr {($die_bottom + $column_bottom) / 2}]] \
  -anchor center -color white -size 10 "logic band"

# pin groups
# The markers keep their layer colours, and every group label is yellow.
set groups {
  {clk, resets} {clk rst_n ctrl_*}
  axi {axi_*}
  req {req_*}
  refill {refill_*}
  pred {pred_*}
  scan {scan_*}
}
set offset 9.0
foreach {group patterns} $groups {
  set xs {}
  set ys {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        foreach bpin [$bterm getBPins] {
          set box [$bpin getBBox]
          lappend xs [microns [$box xMin]] [microns [$box xMax]]
          lappend ys [microns [$box yMin]] [microns [$box yMax]]
        }
      }
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  if {$x - $die_left < 1.0} {
    set position [list [expr {$die_left - $offset}] $y]
    set anchor "right center"
  } elseif {$die_right - $x < 1.0} {
    set position [list [expr {$die_right + $offset}] $y]
    set anchor "left center"
  } elseif {$die_top - $y < 1.0} {
    set position [list $x [expr {$die_top + $offset}]]
    set anchor "bottom center"
  } else {
    set position [list $x [expr {$die_bottom - $offset}]]
    set anchor "top center"
  }
  puts [format "floorplan image: %-12s %3d pins around (%.1f, %.1f)" $group [expr {[llength $xs] / 2}] $x $y]
  add_label -position $position -anchor $anchor -color yellow -size 12 $group
}

# Room outside the die for the pin labels, most on the west edge
set area [list [expr {$die_left - 48}] [expr {$die_bottom - 16}] [expr {$die_right + 28}] [expr {$die_top + 16}]]
save_image -area $area -width 960 $image
