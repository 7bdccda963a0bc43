# Synthesis of jpp_slice with gatesyn: gatesyn tools/synth.tcl OUT_DIR THREADS SDC SOURCES..

lassign $argv out_dir threads sdc_file
set sources [lrange $argv 3 end]
set_thread_count $threads

# slow corner libraries, in the order of LIB_FILES
foreach lib $env(LIB_FILES) {
    read_liberty $lib
}

# cells
# Flops are DFFHQN only, since the layout swaps each for its SDFH scan twin. DFFHQx4, the
# falling-edge, set-reset and scan flops have no such twin here, and the only latches
# wanted are those inside the clock gates that the RTL places. The fractional drives are
# barred as in the layout, to ease routing.
set_dont_use {
    DFFHQx4_* DFFL* DFFASR* SDF* DHL* DLL*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# registers keep their names and polarity for the equivalence and sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top jpp_slice {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Seed 0 unless SYNTH_SEED asks for another draw, to judge a difference
# against the spread of synthesis
if {[info exists ::env(SYNTH_SEED)]} {
    synthesize -stages $out_dir/stages -seed $::env(SYNTH_SEED)
} else {
    synthesize -stages $out_dir/stages
}

write_netlist $out_dir/jpp_slice.v

# reports
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 10 > $out_dir/timing.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt

# cell counts by kind and threshold
set kinds {flops 0 clock_gates 0 macros 0 buffers 0 inverters 0 ties 0 logic 0}
set flavours {RVT 0 LVT 0 SLVT 0 macro 0}
set area 0.0
set total 0
foreach cell [get_cells *] {
    set type [get_property $cell ref_name]
    incr total
    set area [expr {$area + [get_property $cell area]}]
    switch -glob $type {
        DFF* - SDF* { dict incr kinds flops }
        ICG* { dict incr kinds clock_gates }
        fakeram* { dict incr kinds macros }
        BUF* - HB* { dict incr kinds buffers }
        INV* { dict incr kinds inverters }
        TIE* { dict incr kinds ties }
        default { dict incr kinds logic }
    }
    switch -glob $type {
        *_ASAP7_75t_R { dict incr flavours RVT }
        *_ASAP7_75t_L { dict incr flavours LVT }
        *_ASAP7_75t_SL { dict incr flavours SLVT }
        default { dict incr flavours macro }
    }
}

set report [open $out_dir/cell_counts.rpt w]
puts $report [format "%-14s %8d" cells $total]
puts $report [format "%-14s %8.1f" area_um2 $area]
dict for {kind count} $kinds { puts $report [format "%-14s %8d" $kind $count] }
set std_cells [expr {$total - [dict get $flavours macro]}]
dict for {flavour count} $flavours {
    if {$flavour eq "macro"} continue
    puts $report [format "%-14s %8d %5.1f%%" $flavour $count [expr {100.0 * $count / max(1, $std_cells)}]]
}
close $report

set summary [open $out_dir/timing_summary.rpt w]
puts $summary "worst_setup_slack_ps [worst_slack -max]"
puts $summary "total_negative_slack_ps [total_negative_slack -max]"
close $summary
