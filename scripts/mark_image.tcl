# Picture of a layout with some of its cells marked: those that a stage log
# names (MARK_LOG, MARK_REGEXP with the name as its one group) or those whose
# name matches MARK_PATTERN

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false

# Macros in one colour, the marked cells in another, each with a ring where
# they are few.
set added {}
if {[info exists ::env(MARK_PATTERN)]} {
  foreach inst [$block getInsts] {
    if {[string match $::env(MARK_PATTERN) [$inst getName]]} {
      dict set added [string map {\\ {}} [$inst getName]] 1
    }
  }
} else {
  set log [open $::env(MARK_LOG)]
  foreach line [split [read $log] \n] {
    if {[regexp $::env(MARK_REGEXP) $line -> name]} {
      dict set added [string map {\\ {}} $name] 1
    }
  }
  close $log
}
if {[dict size $added] == 0} {
  error "mark image: no cell to mark"
}
set rings [expr {[dict size $added] <= 100}]
set marked 0
set xs {}
set ys {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    gui::highlight_inst [$inst getName] 7
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  if {![dict exists $added [string map {\\ {}} [$inst getName]]]} {
    gui::highlight_inst [$inst getName] 5
  }
  if {[dict exists $added [string map {\\ {}} [$inst getName]]]} {
    gui::highlight_inst [$inst getName] 1
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$rings} {
      add_label -position [list $x $y] -anchor center -color yellow -size 14 "o"
    }
    lappend xs $x
    lappend ys $y
    incr marked
  }
}
puts "mark image: $marked of [dict size $added] cells marked"
if {$marked != [dict size $added]} {
  error "mark image: [expr {[dict size $added] - $marked}] cells to mark are not in $::env(LAYOUT_DEF)"
}
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 960 $::env(LAYOUT_IMAGE)

# the same around the densest part of the marked cells: the middle half of them
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set low [expr {[llength $xs] / 4}]
set high [expr {3 * [llength $xs] / 4}]
set zoom [list [expr {max(0, [lindex $xs $low] - 15)}] [expr {max(0, [lindex $ys $low] - 15)}] \
  [expr {[lindex $xs $high] + 15}] [expr {[lindex $ys $high] + 15}]]
puts "mark image: zoom on $zoom um"
save_image -area $zoom -width 960 [file rootname $::env(LAYOUT_IMAGE)]_zoom.png
