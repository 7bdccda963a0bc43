# Functional mode, for sign-off

# scan_en is held low in functional operation, so the scan inputs of the flops are
# not timed in this mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] jpp_slice.func_timing.sdc]

# scan enable
set_port_budget $core_outside $request_delay scan_en
