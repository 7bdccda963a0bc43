# Trial of the 1200 MHz grade: the layout constraints of jpp_slice.flow.sdc with the
# functional clocks and budgets of this folder

source [file join [file dirname [info script]] jpp_slice.func_timing.sdc]

# scan clock
create_clock -name scan_clk -period 10000 -add [get_ports clk]

# The control clock definition stops scan_clk at the control gate, but in shift that gate
# passes scan_clk through its test enable. This second clock on the gate output gives the
# control flops their shift clock, so that scan paths into them are timed and repaired.
create_generated_clock -name ctrl_scan_clk -source [get_ports clk] -master_clock scan_clk \
    -divide_by 1 -add [get_pins [get_full_name $ctrl_gate]/GCLK]

set_clock_uncertainty -setup 28 [get_clocks {scan_clk ctrl_scan_clk}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk ctrl_scan_clk}]

# The tester drives its scan clock on the clk pin in place of the core clock, so the two
# clock families never run at the same time and no path between them is timed. Every
# register then has two clocks, which check_setup lists as multiple clocks.
set_clock_groups -name shift_or_func -physically_exclusive \
    -group {core_clk ctrl_clk} -group {scan_clk ctrl_scan_clk}

# shift port budgets
# scan_en has no case analysis here, so the scan paths into every flop are timed and get
# hold repair in the layout. It is timed against scan_clk only, because it is static in
# functional operation.
set shift_outside [at_mean_arrival scan_clk]
set_input_delay {*}$shift_outside -max 2000 -add_delay [all_inputs -no_clocks]
set_input_delay {*}$shift_outside -min 0 -add_delay [all_inputs -no_clocks]
set_output_delay {*}$shift_outside -max 2000 -add_delay [all_outputs]
set_output_delay {*}$shift_outside -min 0 -add_delay [all_outputs]
