# Clock tree completion and timing repair

set block [ord::get_db_block]

# Collect the nets of the register tree, with their depth: from the clock port
# through the tree's buffers and inverters, and not behind a clock gate.
set depth [dict create]
set pending [list [list [[$block findBTerm core_clk] getNet] 0]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    dict set depth $net $level
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] [expr {$level + 1}]]
            }
        }
    }
}

# Put the scan chains in tree order, so that neighbours share a leaf or a branch.
source $::env(PROJECT_ROOT)/flow/scan_reorder.tcl
set block [ord::get_db_block]

# List the tree's nets that a tree buffer drives, with that buffer's output pin.
set taps {}
dict for {net level} $depth {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match clkbuf* [$inst getName]]} continue
    lappend taps [list $net [$inst getName]/[[$driver getMTerm] getName] {*}[$inst getLocation]]
}
puts "clock tree: [dict size $depth] nets on the register tree, [llength $taps] of them buffered"

# Time the tree as built, before the SRAMs join it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Aim each SRAM clock at the mean clock arrival of the registers that feed its
# inputs, less a little. An SRAM clocked late against them takes hold buffers on
# every data pin, since its inputs need 50 ps of hold, and one clocked a little
# early also reads sooner.
set sram_lead 35.0
set db [ord::get_db]
set gate_master [$db findMaster ICGx6p67DC_ASAP7_75t_L]
set dbu [$block getDefUnits]
set macro_cells [dict create]
foreach cell [get_cells -hierarchical *u_mem] {
    dict set macro_cells [get_full_name $cell] $cell
}
set srams {}
foreach entry $::sram_gates {
    lassign $entry inst_name gate_name
    set path [string map {\\ {}} $inst_name]
    set cell [dict get $macro_cells $path]
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[string match */clk [get_full_name $pin]]} {
            set clock_pin $pin
        } else {
            lappend inputs $pin
        }
    }
    set total 0.0
    set launches 0
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[string first / [get_full_name $start]] < 0} continue
        set arrival [clock_arrival $start]
        if {![string is double -strict $arrival] || $arrival < -1e9} continue
        set total [expr {$total + $arrival}]
        incr launches
    }
    if {$launches == 0} {
        error "clock tree: no register feeds $inst_name"
    }
    set target [expr {$total / $launches - $sram_lead}]

    # Size the gate for the SRAM's clock pin (25 fF), which the wrapper's ICGx1 would
    # drive with a slow edge, and stand it beside that pin.
    set macro [$block findInst $inst_name]
    set gate [$block findInst $gate_name]
    $gate swapMaster $gate_master
    set iterm [$macro findITerm clk]
    [$iterm getNet] setSigType CLOCK
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set outline [$macro getBBox]
    set gap [expr {3 * $dbu}]
    if {$x - [$outline xMin] < [$outline xMax] - $x} {
        $gate setLocation [expr {[$outline xMin] - $gap}] $y
    } else {
        $gate setLocation [expr {[$outline xMax] + $gap}] $y
    }
    $gate setPlacementStatus PLACED
    lappend srams [list $inst_name $gate $clock_pin $x $y $target]
}

# Choose each SRAM's tap by arrival, the nearer of two equal ones first, then time
# the result and correct the gate's own delay in later rounds.
set delay [dict create]
foreach sram $srams {
    dict set delay [lindex $sram 0] 50.0
}
foreach round {1 2 3} {
    foreach sram $srams {
        lassign $sram inst_name gate output x y target
        set best ""
        set best_cost 0
        foreach tap $taps {
            lassign $tap net pin tap_x tap_y
            set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
            if {$distance > 80} continue
            set error [expr {abs([clock_arrival [get_pins $pin]] + [dict get $delay $inst_name] - $target)}]
            set cost [expr {$error + 0.1 * $distance}]
            if {$best eq "" || $cost < $best_cost} {
                set best $tap
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            error "clock tree: no tree net near $inst_name"
        }
        set input [$gate findITerm CLK]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect [lindex $best 0]
        dict set chosen $inst_name $best
    }
    estimate_parasitics -placement
    foreach sram $srams {
        lassign $sram inst_name gate output x y target
        lassign [dict get $chosen $inst_name] net pin tap_x tap_y
        set arrival [clock_arrival $output]
        dict set delay $inst_name [expr {$arrival - [clock_arrival [get_pins $pin]]}]
        if {$round == 3} {
            puts [format "clock tree: %s clk from %s through %s, %.1f um away, arrives at %.1f ps for a target of %.1f" \
                $inst_name [$net getName] [$gate getName] \
                [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}] $arrival $target]
        }
    }
}
# Clock the first bus stage a little early. The bus inputs' budget counts from the
# mean clock arrival with a minimum input delay of 0, so a first stage clocked at or
# after the mean needs hold buffers on every bus input. Each leaf's group of
# first-stage flops moves to a buffer of its own on a tree net that arrives bus_lead
# before the mean. The port-register skew limit, 5% of the period (31.25 ps at
# 625 ps), bounds the lead: at 20 ps the earliest first-stage flops stood 31.6 ps
# from the mean at SS once the spare flops joined the tree (run K2).
set bus_lead 16.0
set total 0.0
set count 0
set register_clock [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {![regexp {/CLK$} [get_full_name $pin]]} continue
    dict set register_clock [get_full_name $pin] $pin
    set total [expr {$total + [clock_arrival $pin]}]
    incr count
}
set bus_target [expr {$total / $count - $bus_lead}]

set bus_groups [dict create]
foreach inst [$block getInsts] {
    if {![string match u_fbus_north.* [string map {\\ {}} [$inst getName]]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} continue
    dict lappend bus_groups [[$iterm getNet] getName] $iterm
}
set bus_master [$db findMaster BUFx6f_ASAP7_75t_L]
set leaf_nets [dict keys $bus_groups]
set buses {}
set index 0
dict for {leaf sinks} $bus_groups {
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    set buffer [odb::dbInst_create $block $bus_master clkbuf_bus_$index]
    set net [odb::dbNet_create $block clknet_bus_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buses [list $buffer $x $y [lindex $sinks 0]]
    incr index
}

# Remove the leaf buffers that the move left without a sink, and keep them out of
# the taps.
set bus_tap_list [lmap tap $taps {
    expr {[[lindex $tap 0] getName] in $leaf_nets ? [continue] : $tap}
}]
set removed 0
foreach name $leaf_nets {
    set net [$block findNet $name]
    set sinks 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr sinks
        }
    }
    if {$sinks == 0 && $driver ne "NULL"} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
    }
}

# Choose each buffer's tap by arrival as for the SRAMs, then correct its own delay.
set bus_delay 20.0
foreach round {1 2} {
    set delays {}
    foreach bus $buses {
        lassign $bus buffer x y sink
        set best ""
        set best_cost 0
        foreach tap $bus_tap_list {
            lassign $tap net pin tap_x tap_y
            set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
            if {$distance > 80} continue
            set error [expr {abs([clock_arrival [get_pins $pin]] + $bus_delay - $bus_target)}]
            set cost [expr {$error + 0.1 * $distance}]
            if {$best eq "" || $cost < $best_cost} {
                set best $tap
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            error "clock tree: no tree net near [$buffer getName]"
        }
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect [lindex $best 0]
        dict set bus_taps [$buffer getName] [lindex $best 1]
    }
    estimate_parasitics -placement
    set late -1e9
    set early 1e9
    set measured 0.0
    foreach bus $buses {
        lassign $bus buffer x y sink
        set arrival [clock_arrival [dict get $register_clock [string map {\\ {}} [[$sink getInst] getName]]/CLK]]
        set measured [expr {$measured + $arrival - [clock_arrival [get_pins [dict get $bus_taps [$buffer getName]]]]}]
        set late [expr {max($late, $arrival)}]
        set early [expr {min($early, $arrival)}]
    }
    set bus_delay [expr {$measured / [llength $buses]}]
}
puts [format "clock tree: %d first-stage bus groups on buffers of their own, %d leaf buffers removed, arrivals %.1f to %.1f ps for a target of %.1f" \
    [llength $buses] $removed $early $late $bus_target]

global_connect
detailed_placement

# Read the constraints again, so that the port budgets count from the built tree.
set ::clock_tree_built 1
source $::env(CARPINUS_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
