# Flow checks on the routed design

# Load the design without the flow's constraints, so that only the mode's own apply.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set mode $::env(FLOW_MODE)
set report [open $::env(FLOW_REPORT) w]

proc item {name value {detail ""}} {
    puts $::report "$name\t$value\t$detail"
    puts "flow checks: $name $value $detail"
}

if {$mode eq "func"} {
# macros inside the die and apart
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]}
}]
set illegal 0
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}
        || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        item macro_outside [$inst getName]
        incr illegal
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < [$inst getName]} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
            && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            item macro_overlap [$inst getName] [$other getName]
            incr illegal
        }
    }
}
item illegal_macros $illegal "of [llength $macros]"

# supply pins on their nets, and each supply net whole
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            incr open_supply
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        item supply_grid_fault $net [string map {\n " "} $message]
        incr open_supply
    }
}
item unconnected_supplies $open_supply

# signal nets without wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 20} {
            item unrouted_net [$net getName]
        }
    }
}
item unrouted_nets $unrouted
}

# Read the mode's constraints as sign-off does, after the tree. A constraint that
# matches nothing is a warning in the log between the two markers.
set ::clock_tree_built 1
puts "flow checks: begin constraints $mode"
read_sdc $::env([string toupper $mode]_SDC)
puts "flow checks: end constraints $mode"
set_propagated_clock [all_clocks]

# Extract the routed wires and read them into each corner, after the constraints'
# loads. The timer sees no wires from the extraction alone.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_$mode.spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# unconstrained endpoints and unclocked registers
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
set lines {}
foreach line [split $text \n] {
    if {[string trim $line] eq "" || [string match *STA-1122* $line]} continue
    lappend lines [string trim $line]
}
item unconstrained_$mode [llength $lines] [join $lines " | "]

# slack at each corner
foreach corner {slow fast} {
    item setup_${mode}_$corner [format %.1f [worst_slack -max -corner $corner]] \
        "tns [format %.1f [total_negative_slack -max -corner $corner]]"
    item hold_${mode}_$corner [format %.1f [worst_slack -min -corner $corner]] \
        "tns [format %.1f [total_negative_slack -min -corner $corner]]"
}
report_clock_skew
report_clock_latency

close $report
