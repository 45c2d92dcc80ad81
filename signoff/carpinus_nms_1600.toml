include = ["signoff/carpinus_nms_1600.limits.toml", "signoff/carpinus_nms_layout.toml"]
design = "designs/carpinus_nms_1600.json"
patience = 3

[vars]
build = "build"
layout = "$build/flow/results/asap7/carpinus_nms/base"

# modes at 1.6 GHz; scan shift is the same in both grades
[[mode]]
name = "func"
sdc = ["constraints/carpinus_nms_1600_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carpinus_nms_shift.sdc"]

# views of the 1.6 GHz grade, committed as make views builds them
[[rebuilt]]
committed = "views/carpinus_nms.lef"
built = "$build/views/carpinus_nms.lef"

[[rebuilt]]
committed = "views/1600/carpinus_nms_SS.lib"
built = "$build/views/1600/carpinus_nms_SS.lib"

[[rebuilt]]
committed = "views/1600/carpinus_nms_FF.lib"
built = "$build/views/1600/carpinus_nms_FF.lib"

[[rebuilt]]
committed = "views/1600/carpinus_nms_func.sdc"
built = "$build/views/1600/carpinus_nms_func.sdc"

[[rebuilt]]
committed = "views/1600/carpinus_nms_shift.sdc"
built = "$build/views/1600/carpinus_nms_shift.sdc"

# Release 3.0 goals of the 1.6 GHz grade, set before its first layout: the
# release 2.0 die, and release 2.0's bound of 131.4 mW scaled to 1.6 GHz, the
# same energy a cycle on the sustained workload
[[goal]]
figure = "die_area_um2"
max = 45150

[[goal]]
figure = "power_mw"
max = 152.9
