# Scan chains in clock-tree order

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16
set chain_file $::env(SCAN_CHAIN_FILE)
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

# Walk the built tree depth first from the clock port, through its buffers,
# inverters and clock gates, and list the scan flops in the order met. Flops on
# one leaf come out together, and the leaves of one branch one after another.
set flops {}
set by_name [dict create]
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set leaf {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set term [[$iterm getMTerm] getName]
        lassign [$inst getLocation] x y
        if {[string match SDFH* $master] && $term eq "CLK"} {
            lappend leaf [list $x $y $inst]
        } elseif {[regexp {^(BUF|INV)} $master] && $term eq "A"} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend branches [list $x $y $output]
            }
        } elseif {[string match ICG* $master] && $term eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
            if {$output ne "NULL"} {
                lappend branches [list $x $y $output]
            }
        }
    }
    foreach entry [lsort -integer -index 0 $leaf] {
        set inst [lindex $entry 2]
        lappend flops $inst
        dict set by_name [string map {\\ {}} [$inst getName]] $inst
    }
    foreach entry [lsort -integer -decreasing -index 0 $branches] {
        lappend pending [lindex $entry 2]
    }
}

# Every scan flop must hang on the tree.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$scan_flops != [llength $flops]} {
    error "scan reorder: the tree reaches [llength $flops] of $scan_flops scan flops"
}

# Find the net that feeds each chain's first flop, and the buffer input that
# takes its last flop towards scan_out.
set heads [dict create]
set tails [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    # Follow scan_in through its buffers rather than read the chain file, which a
    # stopped run may have left in tree order.
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {[llength [$head getITerms]] == 1} {
        set load [[lindex [$head getITerms] 0] getInst]
        if {![string match BUF* [[$load getMaster] getName]]} break
        set head [[$load findITerm Y] getNet]
    }
    if {[llength [$head getITerms]] != 2} {
        error "scan reorder: scan_in\[$chain\] reaches no single first flop"
    }
    dict set heads $chain $head
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set tail NULL
    while {$tail eq "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "scan reorder: scan_out\[$chain\] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set buffer [odb::dbInst_create $block $buffer_master "scan_out_reorder_buffer_$chain"]
            $driver disconnect
            set link [odb::dbNet_create $block "scan_out_reorder_$chain"]
            $driver connect $link
            [$buffer findITerm A] connect $link
            [$buffer findITerm Y] connect $net
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            set tail [$buffer findITerm A]
        } elseif {[string match BUF* $master]} {
            set input [$inst findITerm A]
            set source [driver_of [$input getNet]]
            if {$source ne "NULL" && [string match SDFH* [[[$source getInst] getMaster] getName]]} {
                set tail $input
            } else {
                set net [$input getNet]
            }
        } else {
            error "scan reorder: scan_out\[$chain\] is driven by $master"
        }
    }
    dict set tails $chain $tail
}

# Cut the tree order into chains of equal length, and give them to the chains
# in the order of their scan_in pins from south to north.
set count [llength $flops]
set segments {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $count / $chain_count}] \
        [expr {($chain + 1) * $count / $chain_count - 1}]]
    set height 0.0
    foreach inst $members {
        set height [expr {$height + [lindex [$inst getLocation] 1]}]
    }
    lappend segments [list [expr {$height / [llength $members]}] $members]
}
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    lappend ports [list $chain [$box yMin]]
}
set chains [dict create]
foreach entry [lsort -integer -index 1 $ports] segment [lsort -real -index 0 $segments] {
    set members [lindex $segment 1]

    # start each chain at its west end, next to scan_in
    if {[lindex [[lindex $members end] getLocation] 0] < [lindex [[lindex $members 0] getLocation] 0]} {
        set members [lreverse $members]
    }
    dict set chains [lindex $entry 0] $members
}

# keep chains off the reset synchronizer
dict for {chain members} $chains {
    set name [[lindex $members end] getName]
    if {[string match u_reset_sync.* $name]} {
        error "scan reorder: chain $chain ends on $name"
    }
}

# free every scan input
foreach inst $flops {
    [$inst findITerm SI] disconnect
}

# restitch and write the chain order
set out [open $chain_file w]
puts $out "# chain\tposition\tinstance\tinverted"
puts $out "# inverted is 1 where QN of the flop, or scan_out for the last row, shows the complement of the bit shifted in at scan_in"
set lengths {}
foreach chain [lsort -integer [dict keys $chains]] {
    set net [dict get $heads $chain]
    set position 0
    foreach inst [dict get $chains $chain] {
        [$inst findITerm SI] connect $net
        puts $out "$chain\t$position\t[string map {\\ {}} [$inst getName]]\t[expr {$position % 2 == 0}]"
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_reorder_${chain}_$position"]
            $output connect $net
        }
        incr position
    }
    # Move the scan_out buffer beside the new last flop, so that the flop's own
    # output keeps a short wire.
    set tail [dict get $tails $chain]
    $tail disconnect
    $tail connect $net
    set buffer [$tail getInst]
    $buffer setLocation {*}[[lindex [dict get $chains $chain] end] getLocation]
    $buffer setPlacementStatus PLACED
    puts $out "$chain\t$position\tscan_out\[$chain\]\t[expr {$position % 2}]"
    lappend lengths $position
}
close $out

# Remove buffers that placement put on the old links and that now drive nothing.
# The spare cells, which are dont_touch, stay.
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
        if {[[$inst findITerm A] getNet] eq "NULL" || [[[$inst findITerm A] getNet] getSigType] eq "CLOCK"} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
        set again 1
    }
}
global_connect

puts [format "scan reorder: %d chains of %d to %d flops in tree order, %d unloaded buffers removed" \
    $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $removed]
puts "scan reorder: chain order written to $chain_file"
