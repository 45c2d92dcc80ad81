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
