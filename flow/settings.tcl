# Layout settings of jpp_slice, read by the flow and by the floorplan check

# outline
# The die was derived from the base revision's trial cell area at 50%
# starting utilization and 3:2, and frozen with the RTL. The final revision
# is laid out in the same die and starts at about 54%.
set die_size {282.096 187.920}
set die_aspect 1.5
set core_margin 2.16
set start_utilization {base 0.50 final 0.54}
set min_band_height 20.0

# The channels keep the proportions 12:20:12 and grow together until the
# core holds the cells at the starting utilization. The band takes the height
# left below the macros.
set channel_weights {x 12 centre 20 z 12}

# record store macros
set macro_master fakeram7_64x256
set macro_name_pattern {u_record_store.u_row\[([0-9]+)\].u_third\[([0-9]+)\]}
set macro_halo {1.08 1.08}
set macro_heights 3

# Each macro has its own clock gate beside its clock pin. The gate drives the
# macro's 25 fF pin, where ICGx1 gives about 360 ps of slew at SS, beyond the
# view's 227 ps, and ICGx4 about 100 ps for 76 ps of delay.
set macro_gate_cell ICGx4_ASAP7_75t_R
set macro_gate_pattern {^u_record_store\.u_row\[[0-9]+\]\.u_third\[[0-9]+\]\.u_macro_gate\.}

# Stacked macros stand 0.48 um apart. Abutted, the router could not reach
# the lowest read data pin of the upper macro beside the supply stripes and
# pins at the top of the lower one.
set macro_gap 0.48

# Columns from west to east. Each entry is the third, the rows that it holds
# from south to north, and the orientation that turns the pins to the channel.
set macro_columns {
  {0 {0 1 2} MY}
  {0 {3 4 5} R0}
  {1 {0 1 2} MY}
  {1 {3 4 5} R0}
  {2 {0 1 2} MY}
  {2 {3 4 5} R0}
}

# Pins, by edge. The clock and resets stand lowest on the west edge, and the
# refill pins only over the centre channel.
set pin_edges {
  clk west
  rst_n west
  ctrl_rst_n west
  ctrl_clk_en west
  req_* west
  axi_* west
  refill_* north
  pred_* south
  scan_* east
}
set clock_pin_span 12.0

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_layers {M8 M9}

# scan
set scan_chains 16
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_end_avoid {u_core_reset.* u_ctrl_reset.*}

# Vt mix
# The cells below are barred in RVT and LVT. SLVT is free from global
# placement on, its weak cells too, since RVT and LVT alone never met setup
# after placement. The route stage bars it for its repair on global routes,
# and the finish stage fails over the share limit.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDFL*
  DFFL*
  DFFHQx4*
  DFFASRHQN*
  ICG*
}
set slvt_cell_limit 0.35

# Clock tree. The tree is built for 60 ps of skew to leave room for routing
# under the 80 ps limit in the core domain.
set clock_buffer BUFx12_ASAP7_75t_R
set clock_tree_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_skew_aim_ps 60
set hold_margin_ps 5

# The constraints' hold uncertainty, and what the macro clock pins get on top
# on extracted wires (see guard_macro_hold in setup.tcl)
set hold_uncertainty_ps 8
set macro_hold_guard_ps 16

# Hold repair pads with the kit's hold buffers, which give the most delay for
# their area, and not with the plain buffers that the rest of the flow uses.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Registers under this setup slack get their hold pads on the branches of the
# short paths, not after the last gate, which the long path passes too.
set shared_pad_setup_ps 40

# The refill gate stands under its enable pin, not at the root.
set refill_gate_name u_refill_gate.*
set refill_gate_pin refill_valid

# routing
set route_setup_margin_ps 10

# placement
set place_density 0.65
set port_buffer BUFx4_ASAP7_75t_R

# The record store's address and enable flops stand in the west of the band,
# beside the request pins, and their outputs take the long way to the macros.
# Beside the macros, the 14 levels from req_first and req_last only met setup
# with their clocks late, outside the port skew window.
set store_control_pattern {^u_record_store\.u_row\[[0-9]+\]\.u_third\[[0-9]+\]\.(address\[[0-9]+\]|chip_enable|write_enable)\$}
set store_control_box {6.0 28.0 36.0 43.0}

# finish
# Each Vt has its own implant, so the gaps beside its cells take its fillers.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set macro_power_w 0.002
set ir_drop_limit_pct 3.0
set typical_supply_v 0.70
set activity_scope jpp_slice_tb/dut
