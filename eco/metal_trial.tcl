# Metal-only trial on a control path near one spare hop

# Take the endpoint of u_control or u_egress with the least setup slack at SS
# from the plan's lower cost of one spare hop on, whose start register can be
# split into a free spare flop and whose path passes a gate that a free spare
# outdrives. Everything is found by query on the timed start layout, so the
# script serves any build of the same layout.
set units {u_control u_egress}
set slack_floor 35.0
set slack_ceiling 70.0
set reach 12.0
set least_loads 8
set moved_margin 100.0
set block [ord::get_db_block]

proc center {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "metal trial: no cell $name"
    }
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc distance {first second} {
    lassign [center $first] x1 y1
    lassign [center $second] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Read a gate's function, drive and Vt from its cell name (NAND2xp5_ASAP7_75t_R is
# a NAND2 of drive 0.5 in RVT). Vt counts from the slowest, RVT, to SLVT.
proc gate_kind {master} {
    set pattern {^(INV|BUF|NAND2|NOR2|AOI22|OAI22|XOR2)x(p?)(\d+)(?:p(\d+))?f?_ASAP7_75t_(SL|L|R)$}
    if {![regexp $pattern $master -> function point whole fraction vt]} {
        return {}
    }
    if {$point eq "p"} {
        set drive 0.$whole
    } elseif {$fraction ne ""} {
        set drive $whole.$fraction
    } else {
        set drive $whole
    }
    list $function $drive [dict get {R 0 L 1 SL 2} $vt]
}

proc master_of {name} {
    [[$::block findInst $name] getMaster] getName
}

# Check that a spare is free: every input of a gate or the D of a flop on its
# cluster's ties, a gate's output open and a flop's output on its chain link alone
proc is_free {spare} {
    regexp {^spare_(\d+)_} $spare -> cluster
    set ties [list spare_${cluster}_low spare_${cluster}_high]
    foreach iterm [[$::block findInst $spare] getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND} || $pin in {CLK SE SI}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && ![string match *flop* $spare]} {
                return 0
            }
            if {$net ne "NULL" && [llength [$net getITerms]] != 2} {
                return 0
            }
        } elseif {$net eq "NULL" || [$net getName] ni $ties} {
            return 0
        }
    }
    return 1
}

# List the spares of each type
set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> type]} {
        dict lappend spares $type [$inst getName]
    }
}

proc nearest_free {type name} {
    set best {}
    set best_distance $::reach
    foreach spare [dict get $::spares $type] {
        set length [distance $spare $name]
        if {$length <= $best_distance && [is_free $spare]} {
            set best $spare
            set best_distance $length
        }
    }
    return $best
}

proc slack_through {pin} {
    set paths [find_timing_paths -through $pin -path_delay max]
    expr {[llength $paths] == 0 ? 1e9 : [get_property [lindex $paths 0] slack]}
}

# Take the endpoints near one hop, least slack first
set spare_types {INV inv BUF buf NAND2 nand2 NOR2 nor2 AOI22 aoi22 OAI22 oai22 XOR2 xor2}
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_min $slack_floor -slack_max $slack_ceiling -sort_by_slack]
puts "metal trial: [llength $paths] endpoints between $slack_floor and $slack_ceiling ps of setup slack"
set chosen {}
foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[lindex [split $endpoint .] 0] ni $units} {
        continue
    }

    # Find a start register of enough loads with a free spare flop in reach
    set start [get_property $path startpoint]
    if {[get_property $start direction] ne "output" || [get_property $start lib_pin_name] ne "QN"} {
        continue
    }
    set register [get_full_name [get_cells -of_objects $start]]
    if {![string match SDFH* [master_of $register]]} {
        continue
    }
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $start] -filter "direction==input"] {
        if {[get_property $pin lib_pin_name] ne "SI"} {
            lappend loads $pin
        }
    }
    if {[llength $loads] < $least_loads} {
        continue
    }
    set clone [nearest_free flop $register]
    if {$clone eq ""} {
        continue
    }

    # Find a gate on the path that a free spare of its function outdrives
    set gate {}
    set points [get_property $path points]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_full_name [get_cells -of_objects $pin]]
        set kind [gate_kind [master_of $cell]]
        if {$kind eq ""} {
            continue
        }
        lassign $kind function drive vt
        set spare [nearest_free [dict get $spare_types $function] $cell]
        if {$spare eq ""} {
            continue
        }
        lassign [gate_kind [master_of $spare]] - spare_drive spare_vt
        if {$spare_drive > $drive && $spare_vt >= $vt} {
            set gate [list $cell $spare "higher drive"]
            break
        }
        if {$spare_drive == $drive && $spare_vt > $vt} {
            set gate [list $cell $spare "the same drive and a faster Vt, since no spare of this function drives harder"]
            break
        }
    }
    if {$gate ne ""} {
        set chosen [list $path $endpoint $register $clone $loads {*}$gate]
        break
    }
}
if {$chosen eq ""} {
    error "metal trial: no endpoint of [join $units {, }] between $slack_floor and $slack_ceiling ps\
        has a register and a gate that free spares in reach can take"
}
lassign $chosen path endpoint register clone loads gate spare_gate reason
set path_slack [get_property $path slack]
set first_load [get_property [lindex [get_property $path points] 1] pin]
puts [format "metal trial: %s at %.1f ps, from %s (%s, %d loads)" $endpoint $path_slack $register \
    [master_of $register] [llength $loads]]
puts [format "metal trial: clone into %s (%s), %.1f um away" $clone [master_of $clone] [distance $clone $register]]
puts [format "metal trial: replace %s (%s) by %s (%s), %.1f um away, of %s" $gate [master_of $gate] \
    $spare_gate [master_of $spare_gate] [distance $spare_gate $gate] $reason]

# Choose the half of the register's loads with the most slack. The path's own
# load stays, and so does the chain's next flop. The moved loads must keep
# ample slack, because the clone is weaker and lies further away.
set others {}
foreach pin $loads {
    if {[get_full_name $pin] ne [get_full_name $first_load]} {
        lappend others [list $pin [slack_through $pin]]
    }
}
set moved [lrange [lsort -real -decreasing -index 1 $others] 0 [expr {[llength $loads] / 2 - 1}]]
foreach entry $moved {
    lassign $entry pin slack
    if {$slack < $path_slack + $moved_margin} {
        error [format "metal trial: %s has only %.1f ps of slack to move" [get_full_name $pin] $slack]
    }
}
puts [format "metal trial: moving %d of %d loads, %.1f to %.1f ps of setup slack" [llength $moved] \
    [llength $loads] [lindex $moved end 1] [lindex $moved 0 1]]

# Clone the register. Both are scan flops with only QN, so the moved loads see
# the same polarity. The clone takes the register's D net and its clock net,
# which for a register behind a clock gate is the gated net, so that it loads D
# in the same cycles and holds the same state. Its scan chain links stay.
regexp {^spare_(\d+)_} $clone -> clone_cluster
set clock [get_nets -of_objects [get_pins $register/CLK]]
disconnect_pin [get_nets -of_objects [get_pins $clone/CLK]] $clone/CLK
connect_pin $clock $clone/CLK
disconnect_pin spare_${clone_cluster}_low $clone/D
connect_pin [get_nets -of_objects [get_pins $register/D]] $clone/D
set clone_output [get_nets -of_objects [get_pins $clone/QN]]
foreach entry $moved {
    set pin [lindex $entry 0]
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin $clone_output $pin
}

# Replace the gate. The spare takes the gate's input nets and its output net,
# and the gate keeps its inputs and drives nothing.
regexp {^spare_(\d+)_} $spare_gate -> gate_cluster
set gate_inputs [lsort [lmap pin [get_pins $gate/* -filter "direction==input"] {get_property $pin lib_pin_name}]]
set spare_inputs [lsort [lmap pin [get_pins $spare_gate/* -filter "direction==input"] {get_property $pin lib_pin_name}]]
if {$gate_inputs ne $spare_inputs} {
    error "metal trial: $gate has inputs $gate_inputs, $spare_gate has $spare_inputs"
}
foreach input $gate_inputs {
    disconnect_pin [get_nets -of_objects [get_pins $spare_gate/$input]] $spare_gate/$input
    connect_pin [get_nets -of_objects [get_pins $gate/$input]] $spare_gate/$input
}
set output [get_nets -of_objects [get_pins $gate/Y]]
disconnect_pin $output $gate/Y
connect_pin $output $spare_gate/Y

# Check the clone's clock and the new drivers
if {[get_full_name [get_nets -of_objects [get_pins $clone/CLK]]] ne [get_full_name $clock]} {
    error "metal trial: $clone is not on the clock net of $register"
}
if {[get_full_name [get_nets -of_objects [get_pins $spare_gate/Y]]] ne [get_full_name $output]} {
    error "metal trial: $spare_gate does not drive [get_full_name $output]"
}
puts "metal trial: $clone clocked by [get_full_name $clock], $spare_gate drives [get_full_name $output]"
