# Shelf-JPP predictor slice at the 1200 MHz grade, on the same layouts
include = ["signoff/jpp_slice_g1200.limits.toml", "signoff/jpp_slice.common.toml", "signoff/$revision.toml"]
name = "jpp_slice_g1200-$revision"
design = "designs/jpp_slice-$revision.json"
patience = 2

[vars]
revision = "base"
synth_dir = "build/$revision/synth"
layout = "build/$revision/layout"
stage = "9_final"

[[mode]]
name = "func"
sdc = ["constraints/jpp_slice.func.sdc"]
vars = { JPP_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/jpp_slice.shift.sdc"]
vars = { JPP_GRADE = "1200" }

# The bench takes the first period_ns that it is given, so this run's activity is at
# the grade's period, ahead of the design's 0.9375 ns that sign-off appends.
[power]
mode = "func"
workload = "test=workload +period_ns=0.8333"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
