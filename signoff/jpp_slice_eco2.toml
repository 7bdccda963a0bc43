# Shelf-JPP predictor slice after ECO 2 (GATE_ENABLE[5]), made in metal on the spare layouts of both revisions
include = ["signoff/jpp_slice.limits.toml", "signoff/eco2_$revision.toml"]
name = "jpp_slice_eco2-$revision"
design = "build/eco2/jpp_slice_eco2-$revision.json"
patience = 2

[vars]
revision = "base"
synth_dir = "build/eco2/tree/build/$revision/synth"
layout = "build/eco2/$revision/layout"
stage = "12_eco2"

[files]
synth = "$synth_dir/jpp_slice.v"
def = "$layout/$stage.def"
gds = "$layout/jpp_slice.gds"

# A metal-only change: no cell added, removed, moved or resized, and only the
# nets whose pins changed are routed.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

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
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement; the new flops of ECO 1 and the spare flop that ECO 2 uses join those chains"

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI4-Lite access gets the OKAY response"

[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wstrb[2]", "axi_wstrb[3]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "the registers are 32-bit words at word addresses, so address bits 1:0 select nothing, and no register holds a writable bit above bit 9, so byte lanes 2 and 3 and data bits 31:10 are ignored as the interface document states"
