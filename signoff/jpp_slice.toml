# Shelf-JPP predictor slice at the 1066.7 MHz grade, one flat level, both revisions
include = ["signoff/jpp_slice.limits.toml", "signoff/jpp_slice.common.toml", "signoff/$revision.toml"]
name = "jpp_slice-$revision"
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
vars = { JPP_GRADE = "1066.7" }

[[mode]]
name = "shift"
sdc = ["constraints/jpp_slice.shift.sdc"]
vars = { JPP_GRADE = "1066.7" }

[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
