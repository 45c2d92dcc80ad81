# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
puts "eco: [llength [$block getInsts]] cells read from [file tail $::env(ECO_START_ODB)]"

# Read each mode's constraints as sign-off does, after the tree. The corners of
# the flow become the functional scenes, and shift gets a scene a corner.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set scenes {slow func SS fast func FF shift_slow shift SS shift_fast shift FF}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/route.tcl

# Extract the routed wires and read them into every scene. The timer sees no
# wires from the extraction alone.
define_process_corner -ext_model_index 0 X
set spef $::env(RESULTS_DIR)/5_2_eco.spef
proc extract_wires {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::spef
    read_spef $::spef
}

# Record the worst slack of every scene, and the slew and load violations
proc measure {when} {
    foreach {scene mode corner} $::scenes {
        set values [list [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        dict set ::timing $when $scene $values
        puts [format "eco: %s, %s %s setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" \
            $when $mode $corner {*}$values]
    }
    set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    dict set ::timing $when limits $limits
    puts [format "eco: %s, %d max slew and %d max capacitance violations" $when {*}$limits]
}

puts "eco: extracting the routed wires"
extract_wires
measure before

# Note each cell's master, place and status, and each net's pins
proc net_pins {net} {
    concat [lsort [lmap iterm [$net getITerms] {$iterm getName}]] [lmap bterm [$net getBTerms] {$bterm getName}]
}

proc signal_nets {} {
    lmap net [$::block getNets] {
        expr {[$net getSigType] in {POWER GROUND} || [$net isSpecial] ? [continue] : $net}
    }
}

set masters [dict create]
set places [dict create]
set status [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set masters $name [[$inst getMaster] getName]
    dict set places $name [$inst getLocation]
    dict set status $name [$inst getPlacementStatus]
}
set pins_before [dict create]
foreach net [signal_nets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# Repair slew and capacitance, setup, and hold with the flow's margin. The cells
# stay unlocked here, because the repair resizes no locked cell.
global_route -start_incremental
set repair_options [list -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    {*}[env_var_or_empty ECO_REPAIR_ARGS]]
puts "eco: repairing slew and capacitance"
repair_design
puts "eco: repairing setup"
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$repair_options
puts "eco: repairing hold, margin $::env(HOLD_SLACK_MARGIN) ps"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$repair_options \
    {*}[env_var_or_empty ECO_HOLD_ARGS]
global_connect

# Sort the cells into added and resized ones, and put back any other cell that
# the repair moved
set added {}
set resized {}
set restored {}
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend added $inst
        continue
    }
    incr kept
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $masters $name]} {
        lappend resized [list $inst [dict get $masters $name] $master]
    } elseif {[$inst getLocation] ne [dict get $places $name]} {
        $inst setLocation {*}[dict get $places $name]
        lappend restored $name
    }
}
set removed [expr {[dict size $masters] - $kept}]
puts "eco: [llength $added] cells added, [llength $resized] resized, $removed removed,\
    [llength $restored] moved by the repair and put back"

# Legalize the new and resized cells with every other cell locked, then set
# every cell's status back
set movable [dict create]
foreach inst $added {
    dict set movable [$inst getName] 1
}
foreach entry $resized {
    dict set movable [[lindex $entry 0] getName] 1
}
foreach inst [$block getInsts] {
    if {![dict exists $movable [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
        $inst setPlacementStatus [dict get $status $name]
    }
}
check_placement

# Check that no other cell moved
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $movable $name] && [dict exists $places $name]
        && [$inst getLocation] ne [dict get $places $name]} {
        error "eco: [$inst getName] moved, but was neither added nor resized"
    }
}

# Reroute the nets whose pins changed or moved, and those left without wires
set rerouted {}
foreach net [signal_nets] {
    set pins [net_pins $net]
    if {[llength $pins] < 2} continue
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    foreach iterm [$net getITerms] {
        if {[dict exists $movable [[$iterm getInst] getName]]} {
            set changed 1
        }
    }
    if {$changed || [$net getWire] eq "NULL"} {
        lappend rerouted $net
    }
}
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Note the wires of every other net, because the router can move them to make way
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    for {set i 0} {$i < [$wire count]} {incr i} {
        lappend shapes [$wire getOpcode $i] [$wire getData $i]
    }
    return $shapes
}

set wires_before [dict create]
foreach net [signal_nets] {
    if {[$net getWire] ne "NULL"} {
        dict set wires_before [$net getName] [wire_shapes $net]
    }
}

puts "eco: rerouting [llength $rerouted] nets"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1

# Find the other nets whose wires the router moved
set moved_nets {}
dict for {name shapes} $wires_before {
    if {[wire_shapes [$block findNet $name]] ne $shapes} {
        lappend moved_nets $name
    }
}
puts "eco: the router also moved the wires of [llength $moved_nets] other nets"
set violations [detailed_route_num_drvs]
puts "eco: the router left $violations violations"
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_antennas.log]

puts "eco: extracting the new wires"
extract_wires
measure after
write_db $::env(RESULTS_DIR)/5_2_route.odb

# Write the report
set dbu [$block getDefUnits]
set report [open $::env(ECO_REPORT) w]
puts $report "Timing ECO of [file tail $::env(ECO_START_ODB)]\n"
puts $report [format "%-28s %d" "cells added" [llength $added]]
puts $report [format "%-28s %d" "cells resized" [llength $resized]]
puts $report [format "%-28s %d" "cells removed" $removed]
puts $report [format "%-28s %d" "cells moved and put back" [llength $restored]]
puts $report [format "%-28s %d" "nets rerouted" [llength $rerouted]]
puts $report [format "%-28s %d" "other nets moved by router" [llength $moved_nets]]
puts $report [format "%-28s %d" "router violations after" $violations]
puts $report [format "%-28s %d" "antenna violations after" $antennas]
puts $report ""
puts $report [format "%-28s %-22s %s" "worst slack, ps (tns)" before after]
foreach {scene mode corner} $scenes {
    foreach {kind index} {setup 0 hold 2} {
        set cells {}
        foreach when {before after} {
            set values [dict get $timing $when $scene]
            lappend cells [format "%.1f (%.1f)" [lindex $values $index] [lindex $values [expr {$index + 1}]]]
        }
        puts $report [format "%-28s %-22s %s" "$kind $mode $corner" {*}$cells]
    }
}
foreach {kind index} {"max slew violations" 0 "max capacitance violations" 1} {
    puts $report [format "%-28s %-22d %d" $kind [lindex [dict get $timing before limits] $index] \
        [lindex [dict get $timing after limits] $index]]
}
puts $report ""
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $report [format "added    %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach entry $resized {
    lassign $entry inst old new
    puts $report "resized  [$inst getName] $old $new"
}
foreach net [lsort [lmap net $rerouted {$net getName}]] {
    puts $report "rerouted $net"
}
foreach net [lsort $moved_nets] {
    puts $report "moved    $net"
}
close $report
puts "eco: report in $::env(ECO_REPORT)"
