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

# Keep the nets one level above the flops: each drives a leaf buffer of the tree.
set parents {}
dict for {net level} $depth {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [[$iterm getInst] findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set flops 0
        foreach load [[$output getNet] getITerms] {
            if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                incr flops
            }
        }
        if {$flops} {
            lappend parents [list $net {*}[[$iterm getInst] getLocation]]
            break
        }
    }
}
puts "clock tree: [dict size $depth] nets on the register tree, [llength $parents] of them drive leaf buffers"

# Drive each SRAM clock pin by a buffer of its own beside the pin, from the nearest
# net one level above the flops. The SRAM is then clocked about one buffer ahead of
# the registers around it, which the 50 ps hold time of its inputs needs, and its
# own clock wire stays short.
set db [ord::get_db]
set clock_buffer [$db findMaster BUFx4f_ASAP7_75t_L]
foreach entry $::macro_clock_pins {
    lassign $entry inst_name net_name
    set macro [$block findInst $inst_name]
    set iterm [$macro findITerm clk]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach parent $parents {
        lassign $parent net parent_x parent_y
        set distance [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock tree: no tree net for $inst_name"
    }
    set suffix [regsub -all {[^A-Za-z0-9]+} [string map {\\ {}} $inst_name] _]
    set buffer [odb::dbInst_create $block $clock_buffer clkbuf_macro_$suffix]
    set net [odb::dbNet_create $block clknet_macro_$suffix]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set outline [$macro getBBox]
    set gap [expr {3 * [$block getDefUnits]}]
    if {$x - [$outline xMin] < [$outline xMax] - $x} {
        $buffer setLocation [expr {[$outline xMin] - $gap}] $y
    } else {
        $buffer setLocation [expr {[$outline xMax] + $gap}] $y
    }
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %s clk from %s, %.1f um away" $inst_name [$best getName] \
        [expr {$best_distance / double([$block getDefUnits])}]]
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
