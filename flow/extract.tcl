# Extracted wires at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Extract the routed wires with the kit's rules. The kit has one set of rules, so
# the SS and FF files hold the same values to within rounding.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(VIEWS_DIR)/carpinus_nms_$::env(VIEW_CORNER).spef
write_spef $spef
puts "views: $spef"
