# Shelf-JPP predictor slice, one flat level, both revisions
include = ["signoff/jpp_slice.limits.toml", "signoff/$revision.toml"]
name = "jpp_slice-$revision"
design = "designs/jpp_slice-$revision.json"
patience = 2

[vars]
revision = "base"

[files]
synth = "build/$revision/synth/jpp_slice.v"
def = "build/$revision/layout/9_final.def"
gds = "build/$revision/layout/jpp_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/jpp_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jpp_slice.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI4-Lite access gets the OKAY response"

[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
