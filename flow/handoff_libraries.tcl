# Cells of one hand-off corner and the macro's view
source $::env(FLOW_DIR)/settings.tcl

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lib_corner [string toupper $::env(HANDOFF_CORNER)]
if {$lib_corner ni {SS TT FF}} {
  error "handoff: corner $::env(HANDOFF_CORNER) is none of ss, tt, ff"
}

foreach vt {RVT LVT SLVT} {
  foreach pattern {
    AO_%s_%s_nldm_211120.lib.gz
    INVBUF_%s_%s_nldm_220122.lib.gz
    OA_%s_%s_nldm_211120.lib.gz
    SEQ_%s_%s_nldm_220123.lib
    SIMPLE_%s_%s_nldm_211120.lib.gz
  } {
    read_liberty $lib_dir/asap7sc7p5t_[format $pattern $vt $lib_corner]
  }
}

# The macro has a typical view only, in ns and pF. Read last, it leaves the
# session in the cells' ps and fF, which the constraints use.
read_liberty $lib_dir/$macro_master.lib
