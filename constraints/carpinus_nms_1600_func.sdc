# Carpinus-NMS functional mode, 1.6 GHz grade

set_units -time ps -capacitance fF

# core_clk
create_clock -name core_clk -period 625 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their own delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# test mode
if {![info exists carpinus_scan_free]} {
    # Hold scan_en low, since scan shift is a mode of its own. The flow's SDC sets
    # carpinus_scan_free to leave it switching, so that shift paths get repaired too.
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
if {![info exists carpinus_inputs_undriven]} {
    # The timing models' SDC sets carpinus_inputs_undriven, because write_timing_model
    # would count the clock port's driving cell into every arc of the model.
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# box input, west edge
set box_inputs [get_ports {box_in_valid box_in_data[*] box_in_cmd}]
set_input_delay {*}$outside -max 290 $box_inputs
set_input_delay {*}$outside -min 0 $box_inputs
set_output_delay {*}$outside -max 290 [get_ports box_in_ready]
set_output_delay {*}$outside -min 0 [get_ports box_in_ready]

# object output, east edge
set object_outputs [get_ports {obj_out_valid obj_out_data[*] obj_out_status}]
set_output_delay {*}$outside -max 365 $object_outputs
set_output_delay {*}$outside -min 0 $object_outputs
set_input_delay {*}$outside -max 365 [get_ports obj_out_ready]
set_input_delay {*}$outside -min 0 [get_ports obj_out_ready]

# feature bus, north in and south out
set bus_inputs [get_ports {fbus_in_data[*] fbus_in_side[*]}]
set_input_delay {*}$outside -max 330 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set bus_outputs [get_ports {fbus_out_data[*] fbus_out_side[*]}]
set_output_delay {*}$outside -max 330 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 290 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 290 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# reset
# core_rst_n is asynchronous at the port and reaches only the D pin of the first
# synchronizer flop. Its wire is bounded to just under half a period (312.5 ps), and
# it has no hold check because the reset may change at any time.
# An input delay of 0 makes the synchronizer's D pin a timed endpoint, and the
# maximum delay then takes the place of its setup check.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 310 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
