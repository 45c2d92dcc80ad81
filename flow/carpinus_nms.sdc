# Carpinus-NMS flow constraints

# Leave scan_en switching, so that placement and repair see shift paths as well.
set carpinus_scan_free 1
source $::env(FUNC_SDC)

# Scan shift runs at 5 ns, so scan_en paths get six functional periods for setup
# and keep their hold check at the launching edge.
set_multicycle_path -setup 6 -from [get_ports scan_en]
set_multicycle_path -hold 5 -from [get_ports scan_en]
