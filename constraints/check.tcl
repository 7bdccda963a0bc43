# Constraints of one mode on a netlist: NETLIST, SDC and LIB_FILES from the environment

foreach lib $env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $env(NETLIST)
link_design jpp_slice

if {[catch {read_sdc $env(SDC)} message]} {
    puts "Error: $message"
    exit 1
}

# In the flow's constraints every register has both the core and the scan clock.
set checks {-unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks}
if {![string match *.flow.sdc $env(SDC)]} {
    lappend checks -multiple_clock
}
if {![check_setup -verbose {*}$checks]} {
    puts "Error: check_setup found unconstrained or unclocked objects"
    exit 1
}

report_clock_properties
report_wns
report_tns
