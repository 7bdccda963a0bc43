# One corner's cell and macro libraries, then the layout

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(CHECK_CORNER)
if {$corner ni {SS TT FF}} {
  error "check_libraries: corner $corner is none of SS, TT, FF"
}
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

# The macro has a typical view only, which serves every corner.
read_liberty $lib_dir/fakeram7_64x256.lib

read_db $::env(CHECK_DB)
