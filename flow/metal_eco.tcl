# Metal-only change on the final layout

# Read the scratch copy of the final layout from its DEF, with the slow corner's
# Liberty for the change script's timing and the routers'
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
set_thread_count $::env(NUM_CORES)
puts "metal eco: [llength [$block getInsts]] cells and [llength [$block getNets]] nets\
    read from [file tail $::env(ECO_START_DEF)]"

# Note each cell's master, place, orientation and status, and each net's pins
proc net_pins {net} {
    concat [lsort [lmap iterm [$net getITerms] {$iterm getName}]] \
        [lsort [lmap bterm [$net getBTerms] {list PIN [$bterm getName]}]]
}

proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

proc signal_nets {} {
    lmap net [$::block getNets] {
        expr {[$net getSigType] in {POWER GROUND} || [$net isSpecial] ? [continue] : $net}
    }
}

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [signal_nets] {
    dict set pins_before [$net getName] [net_pins $net]
}
set ports_before [lmap bterm [$block getBTerms] {list [$bterm getName] [[$bterm getNet] getName]}]
set open_inputs_before [dict create]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            dict set open_inputs_before [$iterm getName] 1
        }
    }
}

# Time the start layout as sign-off does, with the functional constraints after
# the tree at SS and the wires extracted from its DEF, so that a change script can
# choose its paths, registers and gates by slack
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/start_SS.spef
read_spef $eco_dir/start_SS.spef
puts [format "metal eco: start layout timed at SS, setup %.1f ps, hold %.1f ps" \
    [worst_slack -max] [worst_slack -min]]

# Apply the change
puts "metal eco: applying $::env(ECO_CHANGE)"
source $::env(ECO_CHANGE)

# Refuse any change to a cell: a metal-only change adds, removes, resizes and
# moves nothing, filler cells included
set cell_faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend cell_faults "added $name"
    } elseif {[cell_state $inst] ne [dict get $cells_before $name]} {
        lappend cell_faults "changed $name: [dict get $cells_before $name] to [cell_state $inst]"
    }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
    lappend cell_faults "[expr {[dict size $cells_before] - [llength [$block getInsts]]}] fewer cells"
}
if {[llength $cell_faults] > 0} {
    puts [join [lrange $cell_faults 0 19] \n]
    error "metal eco: the change touches [llength $cell_faults] cells, which a metal-only change must not"
}

# Refuse a port moved to another net, since the ports' pins stay as they are
set ports [lmap bterm [$block getBTerms] {list [$bterm getName] [[$bterm getNet] getName]}]
if {$ports ne $ports_before} {
    error "metal eco: the change moves ports to other nets"
}

# Refuse an input pin that the change left without a net
set open_inputs {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"
            && ![dict exists $open_inputs_before [$iterm getName]]} {
            lappend open_inputs [$iterm getName]
        }
    }
}
if {[llength $open_inputs] > 0} {
    error "metal eco: the change leaves inputs open: [join $open_inputs {, }]"
}

# Find the changed nets: new ones, those whose pins changed, and those that the
# change left without wires
set changed {}
set pins_after [dict create]
foreach net [signal_nets] {
    set name [$net getName]
    set pins [net_pins $net]
    dict set pins_after $name $pins
    if {![dict exists $pins_before $name]} {
        lappend changed [list $name new]
    } elseif {[dict get $pins_before $name] ne $pins} {
        lappend changed [list $name pins]
    } elseif {[llength $pins] >= 2 && [$net getWire] eq "NULL"} {
        lappend changed [list $name wires]
    }
}
set removed [lmap name [dict keys $pins_before] {
    expr {[dict exists $pins_after $name] ? [continue] : $name}
}]
foreach name $removed {
    lappend changed [list $name removed]
}
if {[llength $changed] == 0} {
    error "metal eco: the change alters no net"
}

# Write the list of changed nets with their pins before and after
set record [open $eco_dir/changed_nets.tsv w]
puts $record "net\tchange\tpins_before\tpins_after"
foreach entry $changed {
    lassign $entry name kind
    set before [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : {}}]
    set after [expr {[dict exists $pins_after $name] ? [dict get $pins_after $name] : {}}]
    puts $record "$name\t$kind\t[join $before { }]\t[join $after { }]"
}
close $record
puts "metal eco: [llength $changed] changed nets, written to $eco_dir/changed_nets.tsv"

# Hold every other net. Its wires become special wires of the same shapes, and
# the net becomes special, so that the routers see them as fixed metal. The
# router otherwise moves routed neighbours and clock trunks to make way.
set route_nets [dict create]
foreach entry $changed {
    lassign $entry name kind
    if {$kind eq "removed"} continue
    set net [$block findNet $name]
    dict set route_nets $name 1
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set shape [odb::dbShape]
set held 0
set held_shapes 0
foreach net [signal_nets] {
    if {[dict exists $route_nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "metal eco: $held nets held with $held_shapes shapes"

# Route the changed nets alone, driven by timing with the constraints read above.
# Untimed, the routers gave a rerouted clock leaf 35% more capacitance and the
# registers on it up to 7 ps of later clock.
source $::env(PROJECT_ROOT)/flow/route.tcl
puts "metal eco: routing [dict size $route_nets] nets"
global_route -verbose
detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "metal eco: the router left $violations violations"

# Check that every changed net has its wires
set unrouted {}
dict for {name value} $route_nets {
    set net [$block findNet $name]
    if {[llength [dict get $pins_after $name]] >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} {
    error "metal eco: nets left unrouted: [join $unrouted {, }]"
}

write_def $eco_dir/routed.def
puts "metal eco: routed nets in $eco_dir/routed.def"
