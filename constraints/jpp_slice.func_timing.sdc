# Functional clocks, derates and port budgets, shared by the sign-off and flow constraints

set_units -time ps -capacitance fF

# speed grades
# The grade comes from JPP_GRADE, which the sign-off configurations set for each level and
# the make files for the flow. Each port delay is the same share of its clock's period at
# both grades: 44.8% for refill, 40% for requests, resets and scan, 50.13% for the
# predicted record and for AXI (of the control period).
#            core period  refill  request  record  AXI
set grades {
    1066.7   {937.5       420     375      470     940}
    1200     {833.3       373.4   333.4    417.8   835.6}
}
if {![info exists ::env(JPP_GRADE)] || ![dict exists $grades $::env(JPP_GRADE)]} {
    error "JPP_GRADE must be one of [dict keys $grades]"
}
lassign [dict get $grades $::env(JPP_GRADE)] core_period refill_delay request_delay \
    record_delay axi_delay

# core clock
create_clock -name core_clk -period $core_period [get_ports clk]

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
set_port_budget $core_outside $request_delay {rst_n ctrl_clk_en}
set_port_budget $ctrl_outside $request_delay ctrl_rst_n

# refill
set_port_budget $core_outside $refill_delay refill_*

# predict request
set_port_budget $core_outside $request_delay req_*

# predicted record
set_port_budget $core_outside $record_delay pred_*

# AXI4-Lite
set_port_budget $ctrl_outside $axi_delay axi_*

# scan chains
set_port_budget $core_outside $request_delay {scan_in scan_out}
