# Picture of an ECO'd layout with the cells that the ECO added marked

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_PATCH)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false

# macros in one colour, new cells and hold cells of the ECO in another, each with a ring
set names {}
foreach cell [dict get $patch cells] {
  lappend names [dict get $cell name]
}
foreach flop [dict get $patch flops] {
  lappend names [dict get $flop name]
}
set marked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    gui::highlight_inst [$inst getName] 7
    continue
  }
  if {[$inst getName] in $names || [string match eco1_hold* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 1
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -anchor center -color yellow -size 14 "o"
    incr marked
  }
}
puts "eco image: $marked ECO cells marked"
if {$marked == 0} {
  error "eco image: no ECO cell found in $::env(LAYOUT_DEF)"
}
save_image -resolution 0.2 $::env(LAYOUT_IMAGE)
