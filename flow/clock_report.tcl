# Clock tree report at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(VIEW_CORNER)
set clock_name core_clk

# Time the built tree with the functional constraints and the corner's extracted wires.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_DIR)/carpinus_nms_$corner.spef
set clock [get_clocks $clock_name]
set period [get_property $clock period]
set grade $::env(GRADE)
puts [format "clock report: grade %s at %s, %s, %s at %.0f ps" $grade $corner \
    [file tail $::env(FUNC_SDC)] $clock_name $period]

# The grade is named by its frequency in MHz, so its period is 10^6 / grade ps.
if {abs($period - 1e6 / $grade) > 1.0} {
    puts [format "clock report %s: FAIL, %s at %.0f ps is not the period of grade %s" \
        $corner $clock_name $period $grade]
    exit 1
}

# Take each register's arrival midway between its early and late arrival, as the
# port budgets do. SRAM clock pins are kept apart, since the tree taps them early.
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {\\ {}} [$inst getName]] 1
    }
}
set arrivals [dict create]
set macro_arrivals [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set cell [get_cells -of_objects $pin]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late <= 0} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    if {[dict exists $macros [get_full_name $cell]]} {
        dict set macro_arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
    } else {
        dict set arrivals [get_full_name $cell] [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
    }
}
puts "clock report: $corner, [dict size $arrivals] register clock pins, [dict size $macro_arrivals] SRAM clock pins, [llength $unclocked] without a propagated clock"
if {[dict size $arrivals] == 0} {
    puts "clock report $corner: FAIL, no register is clocked by $clock_name"
    exit 1
}

# insertion delay and skew over the registers
set total 0.0
set first [lindex [dict values $arrivals] 0]
lassign $first earliest_pin earliest
lassign $first latest_pin latest
dict for {cell entry} $arrivals {
    lassign $entry pin arrival
    set total [expr {$total + $arrival}]
    if {$arrival < $earliest} {
        lassign $entry earliest_pin earliest
    }
    if {$arrival > $latest} {
        lassign $entry latest_pin latest
    }
}
set mean [expr {$total / [dict size $arrivals]}]
puts [format "clock report: insertion delay mean %.1f ps, least %.1f ps at %s, most %.1f ps at %s" \
    $mean $earliest $earliest_pin $latest $latest_pin]
puts [format "clock report: skew %.1f ps over all registers" [expr {$latest - $earliest}]]
if {[dict size $macro_arrivals]} {
    set values [dict values $macro_arrivals]
    puts [format "clock report: SRAM clock pins from %.1f to %.1f ps, %.1f to %.1f ps from the mean" \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
}

# Collect the registers that launch or capture a port path. Ports under case
# analysis reach nothing, so scan_en counts in shift only.
set port_pins [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]]
set port_registers [dict create]
foreach pin $port_pins {
    set cell [get_cells -of_objects $pin]
    if {$cell ne "" && [dict exists $arrivals [get_full_name $cell]]} {
        dict set port_registers [get_full_name $cell] 1
    }
}

# Hold every port register to the sign-off's bound around the mean: 5% of the
# grade's period on this kit, or 30 ps where that is larger.
set limit [expr {max(0.05 * $period, 30.0)}]
set worst 0.0
set worst_pin ""
set over 0
foreach cell [dict keys $port_registers] {
    lassign [dict get $arrivals $cell] pin arrival
    set gap [expr {abs($arrival - $mean)}]
    if {$gap > $limit} {
        incr over
        if {$over <= 10} {
            puts [format "clock report: port register %s at %.1f ps, %.1f ps from the mean" $pin $arrival $gap]
        }
    }
    if {$gap > $worst} {
        set worst $gap
        set worst_pin $pin
    }
}
puts [format "clock report: port-register skew %.1f ps at %s, limit %.2f ps, %d of %d port registers over" \
    $worst $worst_pin $limit $over [dict size $port_registers]]

# Compare each spare flop, on the ungated tree, with the gated registers within
# 20 um, which a change that uses it would meet.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc behind_gate {net memo} {
    upvar $memo gated
    set seen {}
    while {$net ne "NULL"} {
        if {[info exists gated($net)]} {
            return $gated($net)
        }
        lappend seen $net
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            set result 0
            break
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set result 1
            break
        }
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        set net $input
        set result 0
    }
    foreach net $seen {
        set gated($net) $result
    }
    return $result
}
set gated_places {}
set spare_flops {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $arrivals $name]} continue
    lassign [$inst getLocation] x y
    if {[string match spare_*_flop_* $name]} {
        lappend spare_flops [list $name $x $y]
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    if {[behind_gate [$clock_pin getNet] gated_nets]} {
        lappend gated_places [list $name $x $y]
    }
}
set reach [expr {20.0 * $dbu}]
set worst_gap 0.0
set worst_flop ""
foreach flop $spare_flops {
    lassign $flop name x y
    set arrival [lindex [dict get $arrivals $name] 1]
    set near {}
    foreach entry $gated_places {
        lassign $entry other ox oy
        if {abs($ox - $x) < $reach && abs($oy - $y) < $reach && hypot($ox - $x, $oy - $y) < $reach} {
            lappend near [expr {[lindex [dict get $arrivals $other] 1] - $arrival}]
        }
    }
    if {[llength $near] == 0} {
        puts [format "clock report: spare %s at %.1f ps, no gated register within 20 um" $name $arrival]
        continue
    }
    set low [tcl::mathfunc::min {*}$near]
    set high [tcl::mathfunc::max {*}$near]
    puts [format "clock report: spare %s at %.1f ps, %d gated registers within 20 um from %+.1f to %+.1f ps" \
        $name $arrival [llength $near] $low $high]
    foreach gap [list $low $high] {
        if {abs($gap) > abs($worst_gap)} {
            set worst_gap $gap
            set worst_flop $name
        }
    }
}
if {[llength $spare_flops]} {
    puts [format "clock report: %d spare flops, largest gap to a gated register within 20 um %+.1f ps at %s" \
        [llength $spare_flops] $worst_gap $worst_flop]
}

# the timer's own skew between registers joined by a path
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

if {[dict size $port_registers] == 0 || [llength $unclocked] || $over} {
    puts "clock report $corner: FAIL, grade $grade"
    exit 1
}
puts "clock report $corner: PASS, grade $grade"
