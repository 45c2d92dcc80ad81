# Routing layers

set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7

# Reserve less room above M3, where no cell pins need access and the supply stacks already
# count as blockages. A flat 0.25 overflowed where the register file's read nets and gated
# clocks cross the M5 supply columns, and detailed routing had room to spare there.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.15
