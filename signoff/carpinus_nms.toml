include = ["signoff/carpinus_nms.limits.toml", "signoff/carpinus_nms_layout.toml"]
design = "design.json"
patience = 3

[vars]
build = "build"
layout = "$build/flow/results/asap7/carpinus_nms/base"

# modes at 1.375 GHz
[[mode]]
name = "func"
sdc = ["constraints/carpinus_nms_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carpinus_nms_shift.sdc"]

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
