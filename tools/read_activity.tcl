# Activity of one window of a VCD, as laypnr reads it

# -nets gives each net of the dump to every pin on it, which a netlist run needs
# because the dump holds nets only. The window is in the dump's own time steps.
proc read_window_activity {vcd scope begin end} {
  read_vcd -nets -scope $scope -begin_time $begin -end_time $end $vcd
}
