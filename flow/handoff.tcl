# Abstract and netlists of the routed block
source $::env(FLOW_DIR)/settings.tcl

set platform_dir $::env(PLATFORM_DIR)
set handoff_dir $::env(HANDOFF_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef

foreach library $::env(HANDOFF_CELL_LIBS) {
  read_liberty $library
}

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# physical-only cells: taps, fillers and decaps, which have no timing view
set physical_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $physical_cells && [get_lib_cells -quiet */$master] eq ""} {
    lappend physical_cells $master
  }
}
puts "handoff: physical-only cells: [lsort $physical_cells]"

write_verilog -remove_cells $physical_cells $handoff_dir/jpp_slice.v
write_verilog -include_pwr_gnd $handoff_dir/jpp_slice_physical.v

# abstract
write_abstract_lef -bloat_occupied_layers $handoff_dir/jpp_slice.lef
