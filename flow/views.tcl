# Hand-off views at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(VIEW_CORNER)
set spef $::env(VIEWS_DIR)/carpinus_nms_$corner.spef

# Extract the routed wires with the kit's rules. The kit has one set of rules, so
# the SS and FF files hold the same values to within rounding.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
puts "views: $spef"

# Time the built tree with the model's constraints, and read the wires after the loads.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/carpinus_nms_model.sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts [format "views: %s setup %.1f ps, hold %.1f ps, inputs undriven" $corner \
    [worst_slack -max] [worst_slack -min]]

# Write this corner's model. Only this corner is loaded, so the model carries its
# own clock-to-output delays.
set model $::env(VIEWS_DIR)/carpinus_nms_$corner.lib
write_timing_model -library_name carpinus_nms_$corner -cell_name carpinus_nms $model
puts "views: $model"
