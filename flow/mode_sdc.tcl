# Mode constraints as timed on the final layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set mode $::env(FLOW_MODE)
set constraints $::env([string toupper $mode]_SDC)
puts "views: grade $::env(GRADE), $mode from [file tail $constraints]"

# Read the mode's constraints after the tree, so that the port delays take their
# reference pin from the built tree, and write them out resolved. The written file
# needs no helper script from the sign-off.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_DIR)/carpinus_nms_$::env(VIEW_CORNER).spef
set sdc $::env(GRADE_VIEWS_DIR)/carpinus_nms_$mode.sdc
write_sdc -digits 3 $sdc
puts "views: $sdc"
