# Metal-only trial on the threshold paths of the control unit

# u_merge.out_entry[0][7], the class bit of the issued candidate, drives the
# threshold select of the control unit through six gates and its scan successor,
# and its worst paths reach u_control.threshold[*] with 63 to 79 ps of setup
# slack at SS in the 1.6 GHz grade. The change clones the register into the spare
# flop beside it, which takes four of the six gates, and replaces the RVT
# inverter at the end of the path to u_control.threshold[0][7] by a spare LVT
# inverter of the same size.
set register {u_merge.out_entry[0][7]$_DFFE_PP_}
set clone spare_056_flop_0
set inverter spare_045_inv_0
set block [ord::get_db_block]

# Check that both spares are unused and stand beside the cells that they take
# over, since a layout built again can place other cells there
proc center {name} {
    set box [[$::block findInst $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}
foreach {spare input tie cell} [list $clone D spare_056_low $register $inverter A spare_045_low u_control._2411_] {
    set net [get_full_name [get_nets -of_objects [get_pins $spare/$input]]]
    if {$net ne $tie} {
        error "metal trial: $spare/$input is on $net, not on its tie $tie"
    }
    lassign [center $spare] x1 y1
    lassign [center $cell] x2 y2
    set distance [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
    puts [format "metal trial: %s lies %.1f um from %s" $spare $distance $cell]
    if {$distance > 12.0} {
        error "metal trial: $spare lies too far from $cell for this change"
    }
}

# Clone the register. It is clocked behind the merge unit's clock gate, so the
# clone leaves the ungated tree for the register's own gated clock net and takes
# its D net, which gives it the same state in every cycle. Both have only QN, so
# the moved loads see the same polarity. The clone's scan chain links stay.
disconnect_pin [get_nets -of_objects [get_pins $clone/CLK]] $clone/CLK
connect_pin [get_nets -of_objects [get_pins $register/CLK]] $clone/CLK
disconnect_pin spare_056_low $clone/D
connect_pin [get_nets -of_objects [get_pins $register/D]] $clone/D

# Move the four loads with the most slack to the clone
set clone_output [get_nets -of_objects [get_pins $clone/QN]]
foreach load {u_control._2338_/B u_control._2339_/B u_control._2340_/B u_control._2341_/B} {
    disconnect_pin [get_nets -of_objects [get_pins $load]] $load
    connect_pin $clone_output $load
}

# Replace u_control._2411_ (INVx1, RVT) by the spare inverter (INVx1, LVT), which
# also lies nearer the register that it drives. The old inverter keeps its
# input, so no pin is left open, and drives nothing.
disconnect_pin spare_045_low $inverter/A
connect_pin [get_nets -of_objects [get_pins u_control._2411_/A]] $inverter/A
make_net metal_trial_threshold_0_7
connect_pin metal_trial_threshold_0_7 $inverter/Y
disconnect_pin [get_nets -of_objects [get_pins {u_control.threshold[0][7]$_DFFE_PP_/D}]] \
    {u_control.threshold[0][7]$_DFFE_PP_/D}
connect_pin metal_trial_threshold_0_7 {u_control.threshold[0][7]$_DFFE_PP_/D}
