# Path reports for timing triage

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(TRIAGE_STAGE)
set odb $::env(RESULTS_DIR)/$stage.odb
read_db $odb
set mode $::env(FLOW_MODE)
set corner $::env(VIEW_CORNER)

# Time the layout with the mode's constraints and this corner's Liberty alone,
# because with both loaded the latencies mix. The final layout has its built tree
# and extracted wires. Before routing, the wires are estimated from the placement,
# and before the tree the clock is ideal.
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}
read_sdc $::env([string toupper $mode]_SDC)
if {$stage eq "6_final"} {
    set_propagated_clock [all_clocks]
    set spef $::env(VIEWS_DIR)/carpinus_nms_$corner.spef
    read_spef $spef
} else {
    if {$stage ne "3_place"} {
        set_propagated_clock [all_clocks]
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {$stage ne "3_place"} {
        # clock wires on M5, as the clock tree stage estimates them
        set_wire_rc -clock -layer M5
    }
    estimate_parasitics -placement
    set spef "estimated from the placement"
}
set period [get_property [get_clocks core_clk] period]

set report [open $::env(TRIAGE_REPORT) w]
puts $report "triage paths: mode $mode corner $corner period [format %.2f $period]"
puts $report "layout: $odb"
puts $report "parasitics: $spef"
puts $report "constraints: $::env([string toupper $mode]_SDC)"
puts "triage paths: $mode $corner, period [format %.2f $period] ps"

# clock pin of each register and SRAM, by instance
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    dict set clock_pins [string range $name 0 [expr {[string last / $name] - 1}]] $pin
}

# List the worst path to every endpoint: slack, startpoint, the cells that it
# passes and the split of its data path delay between cells and wires. A path's
# points begin at the launching register's output, so take its clock-to-output
# delay from the clock pin's arrival. It counts as cell delay, not as depth.
# Keep the worst path into each unit, named by its top-level instance or port.
proc write_endpoints {report check delay} {
    global clock_pins
    set clock_arrival [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        puts "triage paths: FAIL, no $check path"
        exit 1
    }
    puts $report "begin endpoints $check [llength $paths]"
    set worst [dict create]
    foreach path $paths {
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set depth 0
        set cell 0.0
        set wire 0.0
        set first 1
        foreach point [get_property $path points] {
            set pin [get_full_name [get_property $point pin]]
            set arrival [get_property $point arrival]
            set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
            if {$first && $instance ne ""} {
                if {![dict exists $clock_pins $instance]} {
                    puts "triage paths: FAIL, $check path from $start starts on no register"
                    exit 1
                }
                # An ideal clock reaches every register at the edge itself.
                if {$::stage eq "3_place"} {
                    set launch 0.0
                } else {
                    set launch [get_property [dict get $clock_pins $instance] $clock_arrival]
                }
                set cell [expr {$arrival - $launch}]
            } elseif {!$first} {
                set step [expr {$arrival - $previous_arrival}]
                if {$instance ne "" && $instance eq $previous_instance} {
                    set cell [expr {$cell + $step}]
                    incr depth
                } else {
                    set wire [expr {$wire + $step}]
                }
            }
            set first 0
            set previous_instance $instance
            set previous_arrival $arrival
        }
        puts $report [format "%s\t%.2f\t%s\t%d\t%.2f\t%.2f" $end $slack $start $depth $cell $wire]

        if {![regexp {^(g_\w+\[\d+\]\.)?[^./]+(?=.*/)} $end unit]} {
            regsub {\[\d+\]$} $end {} unit
        }
        if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
            dict set worst $unit [list $slack $start $end]
        }
    }
    puts $report "end endpoints $check"
    return $worst
}

# Find a pin by name, or a port where the name has no pin part
proc get_pins_or_ports {name} {
    if {[string first / $name] >= 0} {
        return [get_pins $name]
    }
    return [get_ports $name]
}

# Report the worst path of each unit in full, for reading and as a check on the list.
proc write_paths {report check delay worst} {
    puts $report "begin paths $check [dict size $worst]"
    dict for {unit entry} $worst {
        lassign $entry slack start end
        with_output_to_variable text {
            report_checks -path_delay $delay -from [get_pins_or_ports $start] -to [get_pins_or_ports $end] \
                -format full -fields {input_pins slew cap fanout} -digits 2
        }
        puts $report [string trim $text]
        puts $report ""
    }
    puts $report "end paths $check"
}

# setup and hold
set worst_setup [write_endpoints $report setup max]
set worst_hold [write_endpoints $report hold min]
write_paths $report setup max $worst_setup
write_paths $report hold min $worst_hold

puts $report [format "worst setup %.2f hold %.2f" [worst_slack -max] [worst_slack -min]]
puts $report "end triage paths"
close $report
puts [format "triage paths: %s %s setup %.2f ps, hold %.2f ps, written to %s" $mode $corner \
    [worst_slack -max] [worst_slack -min] $::env(TRIAGE_REPORT)]
