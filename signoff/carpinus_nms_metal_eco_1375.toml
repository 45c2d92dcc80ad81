include = ["signoff/carpinus_nms.limits.toml", "signoff/carpinus_nms_layout.toml"]
name = "carpinus_nms-metal_eco"
design = "design.json"
patience = 3

# The metal-only change timed at 1.375 GHz. Its whole sign-off runs at 1.6 GHz
# under carpinus_nms_metal_eco.toml, and this configuration serves the timing
# checks and the views of the 1.375 GHz grade on the same layout.
[vars]
build = "build"
layout = "$build/flow/results/asap7/carpinus_nms/metal_eco"

# modes at 1.375 GHz
[[mode]]
name = "func"
sdc = ["constraints/carpinus_nms_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carpinus_nms_shift.sdc"]

[frozen]
start = "$build/metal_eco/start.def"
keep = ["base_layers", "pins", "outline"]
reason = "a change after the base layers are frozen goes in by metal and vias alone, through the spare cells"

# views of the changed layout against those of the release, the LEF left out as
# in carpinus_nms_metal_eco.toml
[[rebuilt]]
committed = "views/carpinus_nms_SS.lib"
built = "$build/metal_eco/views/carpinus_nms_SS.lib"

[[rebuilt]]
committed = "views/carpinus_nms_FF.lib"
built = "$build/metal_eco/views/carpinus_nms_FF.lib"

[[rebuilt]]
committed = "views/carpinus_nms_func.sdc"
built = "$build/metal_eco/views/carpinus_nms_func.sdc"

[[rebuilt]]
committed = "views/carpinus_nms_shift.sdc"
built = "$build/metal_eco/views/carpinus_nms_shift.sdc"

# goals of the 1.375 GHz grade
[[goal]]
figure = "die_area_um2"
max = 45150

[[goal]]
figure = "power_mw"
max = 131.4
