# Scan chains by location

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16
set chain_file $::env(SCAN_CHAIN_FILE)
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_center {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Return the net on an output pin, with a new net where the pin is open.
proc output_net {block inst term name} {
    set iterm [$inst findITerm $term]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# collect the scan flops and report every other register
set flops {}
set others {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend flops [list {*}[center $inst] $inst]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
        lappend others [list [$inst getName] $master]
    }
}
set flop_count [llength $flops]
puts "scan stitch: $flop_count scan flops, [llength $others] other registers left off the chains"
foreach other $others {
    puts "scan stitch:   off chain [lindex $other 0] ([lindex $other 1])"
}
if {$flop_count < $chain_count} {
    error "scan stitch: only $flop_count scan flops"
}

# Cut the flops into horizontal bands of equal count, so that chain lengths differ
# by one at most, and give the bands to the chains in the order of their pins.
set by_height [lsort -integer -index 1 $flops]
set chain_pins {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        error "scan stitch: no port scan_in\[$chain\]"
    }
    lappend chain_pins [list $chain [lindex [pin_center $port] 1]]
}
set chain_by_band [lmap entry [lsort -integer -index 1 $chain_pins] {lindex $entry 0}]

set bands [dict create]
for {set band 0} {$band < $chain_count} {incr band} {
    set first [expr {$band * $flop_count / $chain_count}]
    set last [expr {($band + 1) * $flop_count / $chain_count - 1}]
    dict set bands [lindex $chain_by_band $band] [lrange $by_height $first $last]
}

# Order each band as a serpentine of an odd number of stripes, so that it starts
# at the west edge, next to scan_in, and ends at the east edge, next to scan_out.
set dbu [$block getDefUnits]
set chains [dict create]
dict for {chain members} $bands {
    set low [lindex $members 0 1]
    set high [lindex $members end 1]
    set stripes [expr {2 * int(($high - $low) / (5.0 * $dbu)) + 1}]
    set count [llength $members]
    set order {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set part [lrange $members [expr {$stripe * $count / $stripes}] \
            [expr {($stripe + 1) * $count / $stripes - 1}]]
        if {$stripe % 2 == 0} {
            set part [lsort -integer -index 0 $part]
        } else {
            set part [lsort -integer -decreasing -index 0 $part]
        }
        foreach entry $part {
            lappend order [lindex $entry 2]
        }
    }
    dict set chains $chain $order
}

# keep chains off the reset synchronizer
set off_chain [lmap other $others {lindex $other 0}]
dict for {chain order} $chains {
    set last [[lindex $order end] getName]
    if {$last in $off_chain || [string match u_reset_sync.* $last]} {
        error "scan stitch: chain $chain ends on $last"
    }
}

# remember the tie that holds the scan inputs low
set scan_low [$block findNet scan_in_low]

# stitch each chain
set lengths {}
set out [open $chain_file w]
puts $out "# chain\tposition\tinstance\tinverted"
puts $out "# inverted is 1 where QN of the flop, or scan_out for the last row, shows the complement of the bit shifted in at scan_in"
foreach chain [lsort -integer [dict keys $chains]] {
    set order [dict get $chains $chain]

    # Follow the input port through port buffers to the net that the first flop takes.
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    while {[llength [$net getITerms]] == 1} {
        set load [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$load getMaster] getName]]} break
        set next [[$load findITerm Y] getNet]
        if {$next eq "NULL"} {
            set next [output_net $block $load Y "scan_in_buffered_$chain"]
        }
        set net $next
    }

    # Put a buffer on a scan input that has none.
    if {$net eq [$port getNet]} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
        [$buffer findITerm Y] connect $net
        place_near $buffer {*}[pin_center $port]
    }

    set position 0
    foreach flop $order {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        puts $out "$chain\t$position\t[string map {\\ {}} [$flop getName]]\t[expr {$position % 2 == 0}]"
        set net [output_net $block $flop QN "scan_link_${chain}_$position"]
        incr position
    }

    # Drive scan_out from the last QN, in place of the tie of the RTL.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set driver_net $port_net
    set tied 0
    while {!$tied} {
        set driver NULL
        foreach iterm [$driver_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            error "scan stitch: scan_out\[$chain\] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match TIELO* $master]} {
            if {$driver_net ne $port_net} {
                error "scan stitch: scan_out\[$chain\] tie found behind a buffer but not before it"
            }
            [$driver findITerm L] disconnect
            set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $port_net
            place_near $buffer {*}[center [lindex $order end]]
            set tied 1
        } elseif {[string match BUF* $master]} {
            set input [$driver findITerm A]
            set input_net [$input getNet]
            set source NULL
            foreach iterm [$input_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set source [[$iterm getInst] getMaster]
                }
            }
            if {$source ne "NULL" && [string match TIELO* [$source getName]]} {
                $input disconnect
                $input connect $net
                set tied 1
            } else {
                set driver_net $input_net
            }
        } else {
            error "scan stitch: scan_out\[$chain\] is driven by $master"
        }
    }
    puts $out "$chain\t$position\tscan_out\[$chain\]\t[expr {$position % 2}]"
    lappend lengths $position
}
close $out

# remove the scan-input tie and every tie left without loads
if {$scan_low ne "NULL"} {
    if {[llength [$scan_low getITerms]] > 1} {
        error "scan stitch: [expr {[llength [$scan_low getITerms]] - 1}] scan inputs still tied low"
    }
    odb::dbNet_destroy $scan_low
}
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}

# connect the supplies of the new buffers
global_connect

# report the balance
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / $chain_count}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $mean}]
puts [format "scan stitch: %d chains of %d to %d flops, mean %.1f, spread %.2f%% of the mean" \
    $chain_count $shortest $longest $mean $spread]
puts "scan stitch: chain order written to $chain_file"
