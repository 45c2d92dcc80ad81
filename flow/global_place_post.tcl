# After global placement

# release the port registers
set ::port_registers_release 1
source $::env(PROJECT_ROOT)/flow/port_registers.tcl

# place the spare cells, then stitch every scan flop into the chains
source $::env(PROJECT_ROOT)/flow/spares.tcl
source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl
