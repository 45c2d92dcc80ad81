# Spliced layout of the metal-only change

source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
set_thread_count $::env(NUM_CORES)

# Check that every changed net has the pins that the change gave it
proc net_pins {net} {
    concat [lsort [lmap iterm [$net getITerms] {$iterm getName}]] \
        [lsort [lmap bterm [$net getBTerms] {list PIN [$bterm getName]}]]
}

set record [open $eco_dir/changed_nets.tsv]
gets $record
set faults 0
set checked 0
while {[gets $record line] >= 0} {
    lassign [split $line \t] name kind before after
    set net [$block findNet $name]
    if {$kind eq "removed"} {
        if {$net ne "NULL"} {
            puts "metal eco: $name should be gone"
            incr faults
        }
        continue
    }
    if {$net eq "NULL" || [join [net_pins $net] { }] ne $after} {
        puts "metal eco: $name lacks the pins of the change"
        incr faults
    }
    incr checked
}
close $record
if {$faults > 0} {
    error "metal eco: $faults changed nets differ from the change"
}
puts "metal eco: $checked changed nets have the pins of the change"

# Check the whole layout against the rules, every net for wires, and the wires
# for opens where the router has a check of its own
drt::check_drc -output_file $eco_dir/layout_drc.rpt
set category [$block findMarkerCategory DRC]
set violations [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "metal eco: $violations rule violations on the spliced layout"
set routed [design_is_routed -verbose]
set wiring_faults 0
if {[env_var_exists_and_non_empty METAL_ECO_WIRING_CHECK]} {
    set wiring_faults [{*}$::env(METAL_ECO_WIRING_CHECK)]
    puts "metal eco: $wiring_faults wiring faults"
}
if {$violations > 0 || !$routed || $wiring_faults > 0} {
    error "metal eco: the spliced layout has faults"
}

# Hand the layout to the flow's final stages. A DEF carries no layer resistance,
# so give M8 and M9 the values of the power grid stage again, without which the
# final report's drop analysis stops.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
write_db $::env(RESULTS_DIR)/5_route.odb
puts "metal eco: $::env(RESULTS_DIR)/5_route.odb written"
