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

# Views of the changed layout against those of the release. The LEF is left out,
# because the layout is read back from its DEF, which lists the supply pins ahead
# of the signal pins, and the abstract keeps that order. The frozen check holds
# the pins and the outline, and the view check the LEF's content.
[[rebuilt]]
committed = "views/1600/carpinus_nms_SS.lib"
built = "$build/metal_eco/views/1600/carpinus_nms_SS.lib"

[[rebuilt]]
committed = "views/1600/carpinus_nms_FF.lib"
built = "$build/metal_eco/views/1600/carpinus_nms_FF.lib"

[[rebuilt]]
committed = "views/1600/carpinus_nms_func.sdc"
built = "$build/metal_eco/views/1600/carpinus_nms_func.sdc"

[[rebuilt]]
committed = "views/1600/carpinus_nms_shift.sdc"
built = "$build/metal_eco/views/1600/carpinus_nms_shift.sdc"

# goals of the 1.6 GHz grade
[[goal]]
figure = "die_area_um2"
max = 45150

[[goal]]
figure = "power_mw"
max = 152.9

# No cell added, removed, resized or moved, and no net rerouted beyond the ten
# that eco/metal_trial.tcl changes: the two clock nets of the clone's clock pin,
# the register's output, the clone's D and output, the spare inverter's input
# and output, the replaced inverter's old output and the two clusters' tie-low
# nets. A change of another script sets its own count.
[[goal]]
figure = "nets_rerouted"
max = 10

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
