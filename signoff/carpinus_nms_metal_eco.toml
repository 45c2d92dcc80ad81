include = ["signoff/carpinus_nms_1600.limits.toml", "signoff/carpinus_nms_layout.toml"]
name = "carpinus_nms_1600-metal_eco"
design = "designs/carpinus_nms_1600.json"
patience = 3

[vars]
build = "build"
layout = "$build/flow/results/asap7/carpinus_nms/metal_eco"

# modes at 1.6 GHz; scan shift is the same in both grades
[[mode]]
name = "func"
sdc = ["constraints/carpinus_nms_1600_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carpinus_nms_shift.sdc"]

# The final layout of the release, as make metal-eco copied it before the change.
# A metal-only change keeps every cell in its place, filler cells included, and
# the pins and the outline.
[frozen]
start = "$build/metal_eco/start.def"
keep = ["base_layers", "pins", "outline"]
reason = "a change after the base layers are frozen goes in by metal and vias alone, through the spare cells"

# The change is a trial and not released, so its views are not committed and
# nothing is rebuilt. make metal-eco-views builds them for the record, which
# compares their port arcs with the release's. A byte comparison would not serve
# anyway, because the Liberty tables' load axes follow each port net's extracted
# load, and the trial's wires moved those of some feature-bus outputs.

# goals of the 1.6 GHz grade
[[goal]]
figure = "die_area_um2"
max = 45150

[[goal]]
figure = "power_mw"
max = 152.9

# No cell added, removed, resized or moved, and no net rerouted beyond the nine
# that eco/metal_trial.tcl changes on the 3.1 layout: the two clock nets of the
# clone's clock pin, the register's D and output, the clone's output, the input
# and output of the replaced inverter, which the spare takes over, and the two
# clusters' tie-low nets. A change of another script sets its own count.
[[goal]]
figure = "nets_rerouted"
max = 9

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
