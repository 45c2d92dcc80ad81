# LEF abstract of the final layout

read_db $::env(RESULTS_DIR)/6_final.odb

# Block every layer that the layout uses over the whole outline.
set lef $::env(VIEWS_DIR)/carpinus_nms.lef
write_abstract_lef -bloat_occupied_layers $lef
puts "views: $lef"
