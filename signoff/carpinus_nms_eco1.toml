include = "signoff/carpinus_nms.limits.toml"
name = "carpinus_nms-eco1"
design = "$build/eco1/design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/eco1/synth/carpinus_nms.v"
def = "$build/flow/results/asap7/carpinus_nms/eco1/6_final.def"
gds = "$build/flow/results/asap7/carpinus_nms/eco1/6_final.gds"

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

# the routed 1.0 layout, changed only by the track expiry ECO
[frozen]
start = "$build/flow/results/asap7/carpinus_nms/base/5_2_route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ingest.eco_limit_clock_gate", "u_ingest.expiry_limit*"]
reason = "release 1.1 is a functional ECO on the routed layout of release 1.0; the track expiry limit register adds its clock gate and two flops to the clock tree, on the leaf of the assignment gate's clock gate"

# scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the chains are stitched after global placement; the ECO adds its two flops to two chains"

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

# ECO targets from the plan: 16 cells, up to 4 timing repair buffers, 20 rewired
# nets and 16 new ones, and nothing else moved, removed or resized
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

# hand-off views of release 1.1, committed as make eco1-views builds them from the ECO layout
[[rebuilt]]
committed = "views/carpinus_nms.lef"
built = "$build/eco1/views/carpinus_nms.lef"

[[rebuilt]]
committed = "views/carpinus_nms_SS.lib"
built = "$build/eco1/views/carpinus_nms_SS.lib"

[[rebuilt]]
committed = "views/carpinus_nms_FF.lib"
built = "$build/eco1/views/carpinus_nms_FF.lib"

[[rebuilt]]
committed = "views/carpinus_nms_func.sdc"
built = "$build/eco1/views/carpinus_nms_func.sdc"

[[rebuilt]]
committed = "views/carpinus_nms_shift.sdc"
built = "$build/eco1/views/carpinus_nms_shift.sdc"
