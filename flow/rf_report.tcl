# Register file placement and read paths

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(VIEW_CORNER)

# Time the built tree with the functional constraints and the corner's extracted wires.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_DIR)/carpinus_nms_$corner.spef
set grade $::env(GRADE)
puts [format "rf report: grade %s at %s, %s, core_clk at %.0f ps" $grade $corner \
    [file tail $::env(FUNC_SDC)] [get_property [get_clocks core_clk] period]]

# bounding box of the cells named u_kept_rf.*
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set count 0
set area 0.0
foreach inst [$block getInsts] {
    if {![string match u_kept_rf.* [string map {\\ {}} [$inst getName]]]} continue
    set box [$inst getBBox]
    if {$count == 0} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
    }
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
    set area [expr {$area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    incr count
}
if {$count == 0} {
    puts "rf report: FAIL, no cell named u_kept_rf.*"
    exit 1
}
set width [expr {double($right - $left) / $dbu}]
set height [expr {double($top - $bottom) / $dbu}]
puts [format "rf report: %d cells of %.0f um2 within (%.2f, %.2f) to (%.2f, %.2f) um, a box of %.2f x %.2f um (%.0f um2)" \
    $count $area [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
    [expr {double($right) / $dbu}] [expr {double($top) / $dbu}] $width $height [expr {$width * $height}]]

# register clock pins and operand data pins, by name
set select_clocks {}
set entry_clocks {}
set written_clocks {}
set ranking_inputs {}
set operand_inputs {}
set lane_inputs [dict create]
foreach pin [all_registers -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[string match u_kept_rf.lane_select_q* $name]} {
        lappend select_clocks $pin
    } elseif {[string match u_kept_rf.entry_word* $name]} {
        lappend entry_clocks $pin
    }
    if {[regexp {^u_kept_rf\.entry_(word|band|valid)} $name]} {
        lappend written_clocks $pin
    }
}
foreach pin [all_registers -data_pins] {
    if {[string match u_control.byte_total_q*/D [get_full_name $pin]]} {
        lappend ranking_inputs $pin
    }
    if {[regexp {^g_lane\[(\d+)\]\.u_lane\.operand_\S*/D$} [get_full_name $pin] -> lane]} {
        lappend operand_inputs $pin
        dict lappend lane_inputs $lane $pin
    }
}
puts "rf report: [llength $select_clocks] read-select registers, [llength $entry_clocks] entry registers, [llength $operand_inputs] operand register inputs"

# Report the worst path of a group in full and return its slack, or fail the
# report where the group has no path.
proc worst_read {title from to} {
    set paths [find_timing_paths -path_delay max -from $from -to $to]
    if {[llength $paths] == 0} {
        puts "rf report: FAIL, no path for $title"
        exit 1
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "rf report: %s, worst slack %.1f ps" $title $slack]
    report_checks -path_delay max -from $from -to $to -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
    return $slack
}

set read_slack [worst_read "read, read-select register to operand register" $select_clocks $operand_inputs]
set entry_slack [worst_read "read, entry register to operand register" $entry_clocks $operand_inputs]

# Time the next-cycle visibility: an entry written at one edge, through the next
# candidate's match vector, into the ranking register.
set visible_slack [worst_read "visibility, written entry to ranking register" $written_clocks $ranking_inputs]

# worst read of each lane
foreach lane [lsort -integer [dict keys $lane_inputs]] {
    set path [lindex [find_timing_paths -path_delay max -from $select_clocks -to [dict get $lane_inputs $lane]] 0]
    if {$path eq ""} continue
    puts [format "rf report: lane %d, worst read slack %.1f ps, %s to %s" $lane [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

if {$read_slack < 0 || $entry_slack < 0 || $visible_slack < 0} {
    puts "rf report $corner: FAIL, negative slack in grade $grade"
    exit 1
}
puts "rf report $corner: PASS, grade $grade"
