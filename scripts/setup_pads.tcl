# The worst setup paths of a routed layout at SS, and at FF the hold path
# through each hold buffer that lies on them

source [file join [file dirname [info script]] .. flow settings.tcl]

set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)

if {$corner ni {SS TT FF}} {
  error "setup_pads: corner $corner is none of SS, TT, FF"
}

# technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef

set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach pattern {
    AO_%s_%s_nldm_211120.lib.gz
    INVBUF_%s_%s_nldm_220122.lib.gz
    OA_%s_%s_nldm_211120.lib.gz
    SEQ_%s_%s_nldm_220123.lib
    SIMPLE_%s_%s_nldm_211120.lib.gz
  } {
    read_liberty $lib_dir/asap7sc7p5t_[format $pattern $vt $corner]
  }
}

# The macro has a typical view only, which serves every corner. Read last,
# it leaves the session in the cells' ps and fF.
read_liberty $lib_dir/$macro_master.lib

# The layout database is written by a newer schema than OpenROAD reads, so
# the routed netlist and the flow's own extraction stand in for it.
read_verilog $::env(CHECK_NETLIST)
link_design jpp_slice
read_spef $::env(CHECK_SPEF)

# constraints, as the hand-off reads them
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
  error "setup_pads: the constraints must set the time unit to ps"
}
report_parasitic_annotation

# SS: the worst setup paths, one per endpoint. FF: the hold path through
# each listed hold buffer's output.
set report $::env(CHECK_REPORT)
if {$corner eq "SS"} {
  report_checks -path_delay max -group_path_count $::env(CHECK_PATHS) -endpoint_path_count 1 \
    -fields {input_pin} -digits 1 > $report
} else {
  close [open $report w]
  set listed [open $::env(CHECK_PADS)]
  foreach name [split [read $listed] "\n"] {
    if {$name eq ""} {
      continue
    }
    set pins [get_pins -quiet $name/Y]
    if {[llength $pins] != 1} {
      error "setup_pads: no hold buffer output $name/Y"
    }
    set out [open $report a]
    puts $out "== pad $name"
    close $out
    report_checks -through $pins -path_delay min -digits 1 >> $report
  }
  close $listed
}
