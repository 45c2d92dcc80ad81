include = ["signoff/carpinus_nms.limits.toml", "signoff/carpinus_nms_layout.toml"]
name = "carpinus_nms-metal_eco"
design = "design.json"
patience = 3

# The metal-only change timed at 1.375 GHz. Its whole sign-off runs at 1.6 GHz
# under carpinus_nms_metal_eco.toml, and this configuration serves its timing
# checks in the 1.375 GHz grade on the same layout.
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

# The change is a trial and not released, so its views are not committed and
# nothing is rebuilt. make metal-eco-views builds them for the record, which
# compares their port arcs with the release's. A byte comparison would not serve
# anyway, because the Liberty tables' load axes follow each port net's extracted
# load, and the trial's wires moved those of some feature-bus outputs.

# goals of the 1.375 GHz grade
[[goal]]
figure = "die_area_um2"
max = 45150

[[goal]]
figure = "power_mw"
max = 131.4
