# Port registers' distance from their pins

read_db $::env(RESULTS_DIR)/6_final.odb
set ::port_registers_report 1
source $::env(PROJECT_ROOT)/flow/port_registers.tcl
