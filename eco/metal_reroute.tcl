# Route check of the metal-only change stage

# Take the wires off two routed nets of the egress unit, so that the stage
# routes them again with every other net held
set block [ord::get_db_block]
foreach name {net12249 u_egress._191_} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "metal eco: $name is no routed net of this layout"
    }
    odb::dbWire_destroy [$net getWire]
}
