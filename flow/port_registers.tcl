# Port registers at their pins

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# After global placement, in the same session, the registers go back to detailed
# placement, which legalizes them where they stand.
if {[info exists ::port_registers_release]} {
    foreach name $::port_register_names {
        [$block findInst $name] setPlacementStatus PLACED
    }
    puts "port registers: [llength $::port_register_names] released to detailed placement"
    return
}

proc is_register {inst} {
    regexp {^(DFF|SDF|ASYNC)} [[$inst getMaster] getName]
}

# Return the registers that drive an output port or first take an input port,
# through at most a few gates. Macros and clock gates end the search, and the
# reset synchronizer is left out: its second stage closes both handshake
# outputs, on opposite edges, and drives the whole reset tree.
proc port_registers {bterm {through_buffers 0}} {
    set found {}
    set nets [list [$bterm getNet]]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    for {set level 0} {$level < 5 && [llength $nets]} {incr level} {
        set next {}

        # A report on a routed layout follows the hold and port buffers at no cost.
        for {set index 0} {$through_buffers && $index < [llength $nets] && $index < 1000} {incr index} {
            foreach iterm [[lindex $nets $index] getITerms] {
                set inst [$iterm getInst]
                if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
                set term [expr {$input ? "Y" : "A"}]
                if {[[$iterm getMTerm] getName] eq $term} continue
                set other [[$inst findITerm $term] getNet]
                if {$other ne "NULL" && $other ni $nets} {
                    lappend nets $other
                }
            }
        }
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master getType] eq "BLOCK" || [string match ICG* [$master getName]]} continue
                if {[string match u_reset_sync.* [$inst getName]]} continue
                if {[is_register $inst]} {
                    if {$inst ni $found} {
                        lappend found $inst
                    }
                    continue
                }
                foreach pin [$inst getITerms] {
                    if {$input ? ![$pin isOutputSignal] : ![$pin isInputSignal]} continue
                    set pin_net [$pin getNet]
                    if {$pin_net ne "NULL" && [$pin_net getSigType] eq "SIGNAL"} {
                        lappend next $pin_net
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

proc pin_center {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# find the port registers and the pins that each one serves
set port_prefixes {box_in_ obj_out_}
set served [dict create]
set port_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach prefix $port_prefixes {
        if {[string match ${prefix}* $name]} {
            set matched 1
        }
    }
    if {!$matched} continue
    incr port_count
    set registers [port_registers $bterm [info exists ::port_registers_report]]
    if {[llength $registers] == 0} {
        error "port registers: no register found for $name"
    }
    foreach inst $registers {
        dict lappend served $inst [pin_center $bterm]
    }
}
set ::port_register_names [lmap inst [dict keys $served] {$inst getName}]
puts "port registers: [dict size $served] registers serve $port_count ports"

# On a placed layout, report the distance from each pin to its registers by port
# class, and stop.
if {[info exists ::port_registers_report]} {
    set distances [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^(box_in|obj_out)_} $name]} continue
        set class [expr {$name in {box_in_ready obj_out_ready} ? $name : \
            "[string range $name 0 [string first _ $name 4]][string tolower [$bterm getIoType]]s"}]
        lassign [pin_center $bterm] px py
        foreach inst [port_registers $bterm 1] {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            dict lappend distances $class [expr {hypot($x - $px, $y - $py) / $dbu}]
        }
    }
    dict for {class values} $distances {
        set values [lsort -real $values]
        puts [format "port registers: %-18s %3d pin-register pairs, %.1f um median, %.1f um at most" \
            $class [llength $values] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
    }
    return
}

# Collect the areas that no register may take: macros with their halos and the
# hard placement blockages. A soft blockage keeps the placer's logic out and
# takes these few registers.
set blocked {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# Lay slots for the registers over the core, a register width by two rows, and
# keep the free ones within reach of the pins.
set core [$block getCoreArea]
set slot_width [expr {round(1.62 * $dbu)}]
set slot_height [expr {round(0.54 * $dbu)}]
set reach [expr {round(40.0 * $dbu)}]
set pin_points [concat {*}[dict values $served]]
set edges [lsort -unique -integer [lmap point $pin_points {lindex $point 0}]]
set heights [lsort -integer [lmap point $pin_points {lindex $point 1}]]
set y_low [expr {[lindex $heights 0] - $reach}]
set y_high [expr {[lindex $heights end] + $reach}]
set slots {}
for {set x [$core xMin]} {$x + $slot_width <= [$core xMax]} {incr x $slot_width} {
    set near 0
    foreach edge $edges {
        if {abs($edge - $x) < $reach} {
            set near 1
        }
    }
    if {!$near} continue
    for {set y [$core yMin]} {$y + $slot_height <= [$core yMax]} {incr y $slot_height} {
        if {$y < $y_low || $y > $y_high} continue
        set free 1
        foreach area $blocked {
            lassign $area x0 y0 x1 y1
            if {$x < $x1 && $x + $slot_width > $x0 && $y < $y1 && $y + $slot_height > $y0} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend slots [list $x $y]
        }
    }
}

# Give each register the free slot nearest the mean of its pins, in order of
# height, and fix it there for global placement.
set requests {}
dict for {inst points} $served {
    set sx 0
    set sy 0
    foreach point $points {
        lassign $point px py
        incr sx $px
        incr sy $py
    }
    set tx [expr {$sx / [llength $points]}]
    set ty [expr {$sy / [llength $points]}]
    lappend requests [list $inst $tx $ty]
}
set taken [dict create]
set distances {}
foreach request [lsort -integer -index 2 $requests] {
    lassign $request inst tx ty
    set best {}
    set best_distance {}
    foreach slot $slots {
        if {[dict exists $taken $slot]} continue
        lassign $slot x y
        set distance [expr {hypot($x + $slot_width / 2 - $tx, $y + $slot_height / 2 - $ty)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $slot
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        error "port registers: no free slot for [$inst getName]"
    }
    dict set taken $best 1
    $inst setLocation {*}$best
    $inst setPlacementStatus FIRM
    lappend distances [expr {$best_distance / $dbu}]
}
set distances [lsort -real $distances]
puts [format "port registers: %d placed, %.1f um from their pins at most, %.1f um median" \
    [llength $distances] [lindex $distances end] [lindex $distances [expr {[llength $distances] / 2}]]]
