# Carpinus-NMS timing model constraints

# Leave every input undriven, the clock included. The model's arcs are tables over
# input slew, so the integrator's own drivers apply at the top.
set carpinus_inputs_undriven 1

# Leave scan_en switching, so that the model carries its setup and hold arcs too.
# The arcs are the same in either mode; only the period differs.
set carpinus_scan_free 1
source $::env(FUNC_SDC)
