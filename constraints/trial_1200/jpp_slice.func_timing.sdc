# Trial of the 1200 MHz grade: the functional clocks, derates and port budgets of
# jpp_slice.func_timing.sdc at a core clock of 833.3 ps, each port delay at the same
# share of its clock's period

set_units -time ps -capacitance fF

# core clock
create_clock -name core_clk -period 833.3 [get_ports clk]

# control clock
# ctrl_clk is the core clock passed by the control clock gate, whose enable ctrl_clk_en
# alternates every core cycle, so it is defined on the gate output as a clock that rises on
# every other core edge. The gate is found by name, which works in the flat synthesized
# netlist and in the routed one.
set ctrl_gate [get_cells -hierarchical *u_ctrl_clock*u_icg]
if {[llength $ctrl_gate] != 1} {
    error "expected one control clock gate, found [llength $ctrl_gate]"
}
create_generated_clock -name ctrl_clk -source [get_ports clk] -master_clock core_clk \
    -edges {1 2 5} [get_pins [get_full_name $ctrl_gate]/GCLK]

# uncertainty
set_clock_uncertainty -setup 28 [get_clocks {core_clk ctrl_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ctrl_clk}]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The record store macro has a typical view only, so its delays get 10% either way at
# every corner in place of the 5% above.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 45 [get_ports pred_*]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

proc set_port_budget {outside delay patterns} {
    foreach direction {input output} {
        set ports [get_ports -quiet -filter "direction == $direction" $patterns]
        if {[llength $ports] == 0} continue
        set_${direction}_delay {*}$outside -max $delay $ports
        set_${direction}_delay {*}$outside -min 0 $ports
    }
}

# clock enable and resets
set_port_budget $core_outside 333 {rst_n ctrl_clk_en}
set_port_budget $ctrl_outside 333 ctrl_rst_n

# refill
set_port_budget $core_outside 373 refill_*

# predict request
set_port_budget $core_outside 333 req_*

# predicted record
set_port_budget $core_outside 418 pred_*

# AXI4-Lite
set_port_budget $ctrl_outside 836 axi_*

# scan chains
set_port_budget $core_outside 333 {scan_in scan_out}
