include = "signoff/carpinus_nms.limits.toml"
design = "design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/synth/carpinus_nms.v"
def = "$build/flow/results/asap7/carpinus_nms/base/6_final.def"
gds = "$build/flow/results/asap7/carpinus_nms/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/carpinus_nms_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carpinus_nms_shift.sdc"]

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

# views, committed as make views builds them
[[rebuilt]]
committed = "views/carpinus_nms.lef"
built = "$build/views/carpinus_nms.lef"

[[rebuilt]]
committed = "views/carpinus_nms_SS.lib"
built = "$build/views/carpinus_nms_SS.lib"

[[rebuilt]]
committed = "views/carpinus_nms_FF.lib"
built = "$build/views/carpinus_nms_FF.lib"

[[rebuilt]]
committed = "views/carpinus_nms_func.sdc"
built = "$build/views/carpinus_nms_func.sdc"

[[rebuilt]]
committed = "views/carpinus_nms_shift.sdc"
built = "$build/views/carpinus_nms_shift.sdc"

# Release 2.0 goals, set before its first layout: the die 10% under the 1.x
# outline, and no more power on the sustained workload than release 1.1
[[goal]]
figure = "die_area_um2"
max = 45150

[[goal]]
figure = "power_mw"
max = 131.4
