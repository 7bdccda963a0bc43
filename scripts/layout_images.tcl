# Pictures of a layout: the cells and grid, and placement density with
# routing demand (RUDY) beside it

set platform $::env(PLATFORM_DIR)
set image $::env(LAYOUT_IMAGE)
set stem [file rootname $image]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(LAYOUT_DEF)

save_image -resolution 0.2 $image

gui::set_heatmap Placement rebuild
gui::set_heatmap Placement ShowLegend 1
save_image -resolution 0.2 -display_option {"Heat Maps/Placement Density" true} ${stem}_density.png

gui::set_heatmap RUDY rebuild
gui::set_heatmap RUDY ShowLegend 1
save_image -resolution 0.2 -display_option {"Heat Maps/Estimated Congestion (RUDY)" true} ${stem}_congestion.png
