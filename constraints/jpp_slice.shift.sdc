# Scan shift mode, for sign-off

set_units -time ps -capacitance fF

# scan clock
# In shift every clock gate, the control gate among them, passes the tester's clock through
# its test enable, so the control flops shift on scan_clk and ctrl_clk is not defined.
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The record store macro has a typical view only, so its delays get 10% either way at
# every corner in place of the 5% above.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# The tester holds scan_en high for the whole shift, which opens every clock gate and
# selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

# With SE known high, the timer takes the gate's conditional clock arc, which the kit's
# ICG Liberty gives for the falling edge only, and drops the arc that carries the rising
# edge, so every flop behind a gate would lose its clock. The timer is therefore told that
# the test enable pins of the gates are low, where it keeps both edges with the functional
# enable unknown. The gates pass the clock in this mode either way.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 45 [get_ports pred_*]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
