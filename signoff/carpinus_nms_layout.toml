# Carpinus-NMS sign-off settings that follow the layout, shared by both grades

# Each configuration names its layout folder, the flow's own or that of the
# metal-only change.
[files]
synth = "$build/synth/carpinus_nms.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the chains are stitched after global placement"

# reset synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core_rst_n is asynchronous at the port and reaches only the D pin of the first flop of the two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["shift"]
reason = "the synchronizer flops stay off the chains, so shift has no reset bypass"

# power from the sustained workload
[power]
workload = "case=workload"
