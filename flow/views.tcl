# Timing model of one grade at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(VIEW_CORNER)
puts "views: grade $::env(GRADE) at $corner, [file tail $::env(FUNC_SDC)]"

# Time the built tree with the model's constraints, and read the wires after the loads.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/carpinus_nms_model.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_DIR)/carpinus_nms_$corner.spef
puts [format "views: %s setup %.1f ps, hold %.1f ps at %.0f ps, inputs undriven" $corner \
    [worst_slack -max] [worst_slack -min] [get_property [get_clocks core_clk] period]]

# Write this corner's model. Only this corner is loaded, so the model carries its
# own clock-to-output delays.
set model $::env(GRADE_VIEWS_DIR)/carpinus_nms_$corner.lib
write_timing_model -library_name carpinus_nms_$corner -cell_name carpinus_nms $model
puts "views: $model"
