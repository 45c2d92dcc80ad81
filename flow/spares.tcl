# Spare cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# cluster mix: type, cell, count, the tie that holds its inputs, and its row in
# the cluster, which stands four rows high to fit the sorter channels
set spare_mix {
    flop   SDFHx1_ASAP7_75t_L   1 low  0
    tiehi  TIEHIx1_ASAP7_75t_L  1 {}   0
    tielo  TIELOx1_ASAP7_75t_L  1 {}   0
    flop   SDFHx1_ASAP7_75t_L   1 low  1
    inv    INVx1_ASAP7_75t_L    2 low  1
    nand2  NAND2x1_ASAP7_75t_L  2 high 2
    nor2   NOR2x1_ASAP7_75t_L   2 low  2
    buf    BUFx2_ASAP7_75t_L    1 low  2
    delay  HB1xp67_ASAP7_75t_L  1 low  2
    aoi22  AOI22x1_ASAP7_75t_L  1 high 3
    oai22  OAI22x1_ASAP7_75t_L  1 low  3
    xor2   XOR2x1_ASAP7_75t_L   1 low  3
}
set cluster_rows 4

# grid pitch over the control units and elsewhere, in um
set fine_pitch 12.0
set coarse_pitch 30.0
set far_distance 20.0
set control_units {u_ingest u_control u_merge u_assign u_track_update u_egress}

proc unit_of {name} {
    lindex [split [string map {\\ {}} $name] .] 0
}

proc is_register {inst} {
    regexp {^(DFF|SDF|ASYNC)} [[$inst getMaster] getName]
}

# measure each row of the cluster
set row_widths [dict create]
foreach {type cell count tie row} $spare_mix {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "spares: no cell $cell"
    }
    dict set masters $type $master
    dict incr row_widths $row [expr {$count * [$master getWidth]}]
}
set cluster_width [tcl::mathfunc::max {*}[dict values $row_widths]]

# Collect what a cluster may not overlap: macros with their halos, every
# placement blockage, and the fixed cells (taps, end caps).
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fixed {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set halo [$inst getHalo]
        set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
        lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc overlaps {x0 y0 x1 y1 areas} {
    foreach area $areas {
        lassign $area ax0 ay0 ax1 ay1
        if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} {
            return 1
        }
    }
    return 0
}

# index the rows by height
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_heights [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_heights 1] - [lindex $row_heights 0]}]

# Return the row segment of a height that holds x0 to x1, or nothing.
proc row_segment {rows y x0 x1} {
    if {![dict exists $rows $y]} {
        return {}
    }
    foreach segment [dict get $rows $y] {
        lassign $segment sx0 sx1
        if {$x0 >= $sx0 && $x1 <= $sx1} {
            return $segment
        }
    }
    return {}
}

# Find the registers of the design from the global placement, by unit.
set control_registers {}
set other_registers {}
set file_registers {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    lassign [$inst getLocation] x y
    set unit [unit_of [$inst getName]]
    if {$unit in $control_units} {
        lappend control_registers [list $x $y]
    } else {
        lappend other_registers [list $x $y]
    }
    if {$unit eq "u_kept_rf"} {
        lappend file_registers [list $x $y]
    }
}
puts "spares: [llength $control_registers] registers in the control units, [llength $other_registers] elsewhere"

# Mark the grid cells that hold registers, fine over the control units and
# coarse elsewhere. Aim a fine cluster at its cell's centre and a coarse one at
# the mean of its cell's registers, which may stand in a sorter channel.
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set fine [expr {round($fine_pitch * $dbu)}]
set coarse [expr {round($coarse_pitch * $dbu)}]
set coarse_reach [expr {round(10.0 * $dbu)}]
set fine_cells [dict create]
foreach point $control_registers {
    lassign $point x y
    dict incr fine_cells [list [expr {($x - $core_x0) / $fine}] [expr {($y - $core_y0) / $fine}]]
}

# Leave the fine grid out of the cells that the register file's entries hold
# mostly. Global routing is tightest there, where the read wiring meets the bus,
# and the fixed clusters and their tie nets took the last tracks (runs K2 to K4).
set file_cells [dict create]
foreach point $file_registers {
    lassign $point x y
    dict incr file_cells [list [expr {($x - $core_x0) / $fine}] [expr {($y - $core_y0) / $fine}]]
}
set targets {}
set file_skipped 0
dict for {cell count} $fine_cells {
    if {[dict exists $file_cells $cell] && [dict get $file_cells $cell] > $count} {
        incr file_skipped
        continue
    }
    lassign $cell i j
    lappend targets [list [expr {$core_x0 + $i * $fine + $fine / 2}] [expr {$core_y0 + $j * $fine + $fine / 2}]]
}
set coarse_cells [dict create]
foreach point $other_registers {
    lassign $point x y
    dict lappend coarse_cells [list [expr {($x - $core_x0) / $coarse}] [expr {($y - $core_y0) / $coarse}]] $point
}
dict for {cell points} $coarse_cells {
    set sx 0
    set sy 0
    foreach point $points {
        incr sx [lindex $point 0]
        incr sy [lindex $point 1]
    }
    set cx [expr {$sx / [llength $points]}]
    set cy [expr {$sy / [llength $points]}]

    # skip a coarse cell whose centre a fine cluster already serves
    set served 0
    foreach target $targets {
        lassign $target tx ty
        if {hypot($tx - $cx, $ty - $cy) < $coarse_reach} {
            set served 1
            break
        }
    }
    if {!$served} {
        lappend targets [list $cx $cy]
    }
}
set targets [lsort -integer -index 0 [lsort -integer -index 1 $targets]]
puts "spares: [llength $targets] clusters, [expr {[dict size $fine_cells] - $file_skipped}] on the ${fine_pitch} um grid, $file_skipped grid cells left to the register file"

# Place each cluster on the free rows nearest its aim, on the site grid.
set cluster_height [expr {$cluster_rows * $row_height}]
# Widen the search where blockages leave no room near the aim.
set searches [lmap reach {15.0 30.0 45.0} {expr {round($reach * $dbu)}}]
set placed_clusters {}
set far_limit [expr {round($far_distance * $dbu)}]
set aims $targets
for {set pass 0} {$pass < 4 && [llength $targets]} {incr pass} {
    foreach target $targets {
        lassign $target tx ty
        set best {}
        foreach search $searches {
            set near_blocked {}
            foreach area [concat $blocked $fixed] {
                lassign $area ax0 ay0 ax1 ay1
                if {$ax1 > $tx - 2 * $search && $ax0 < $tx + 2 * $search && $ay1 > $ty - 2 * $search && $ay0 < $ty + 2 * $search} {
                    lappend near_blocked $area
                }
            }
            set candidates {}
            foreach y $row_heights {
                if {abs($y - $ty) > $search} continue
                foreach segment [dict get $rows $y] {
                    lassign $segment sx0 sx1 orient site
                    set x_first [expr {max($sx0, $tx - $search)}]
                    set x_first [expr {$sx0 + (($x_first - $sx0 + $site - 1) / $site) * $site}]
                    for {set x $x_first} {$x + $cluster_width <= min($sx1, $tx + $search)} {incr x [expr {4 * $site}]} {
                        lappend candidates [list [expr {hypot($x + $cluster_width / 2 - $tx, $y + $cluster_height / 2 - $ty)}] $x $y]
                    }
                }
            }
            foreach candidate [lsort -real -index 0 $candidates] {
                lassign $candidate distance x y
                set x1 [expr {$x + $cluster_width}]
                set y1 [expr {$y + $cluster_height}]
                set rows_free 1
                for {set row 1} {$row < $cluster_rows} {incr row} {
                    if {[row_segment $rows [expr {$y + $row * $row_height}] $x $x1] eq {}} {
                        set rows_free 0
                    }
                }
                if {!$rows_free} continue
                if {[overlaps $x $y $x1 $y1 $near_blocked]} continue
                set best [list $x $y]
                break
            }
            if {$best ne {}} break
        }
        if {$best eq {}} {
            error "spares: no room for a cluster near [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}]"
        }
        lassign $best x y
        lappend fixed [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]
        lappend placed_clusters $best
    }


    # Aim further clusters at the registers left far from every cluster, such
    # as those in the narrow strips beside the macros.
    set far_cells [dict create]
    foreach point [concat $control_registers $other_registers] {
        lassign $point x y
        set near 0
        foreach place $placed_clusters {
            lassign $place px py
            if {hypot($px + $cluster_width / 2 - $x, $py + $cluster_height / 2 - $y) < $far_limit} {
                set near 1
                break
            }
        }
        if {!$near} {
            dict lappend far_cells [list [expr {($x - $core_x0) / $coarse}] [expr {($y - $core_y0) / $coarse}]] $point
        }
    }
    set targets {}
    dict for {cell points} $far_cells {
        set sx 0
        set sy 0
        foreach point $points {
            incr sx [lindex $point 0]
            incr sy [lindex $point 1]
        }
        set ax [expr {$sx / [llength $points]}]
        set ay [expr {$sy / [llength $points]}]

        # Aim only once near a place, since a blockage can keep every cluster away.
        set aimed 0
        foreach aim $aims {
            if {hypot([lindex $aim 0] - $ax, [lindex $aim 1] - $ay) < $coarse_reach} {
                set aimed 1
            }
        }
        if {!$aimed} {
            lappend targets [list $ax $ay]
            lappend aims [list $ax $ay]
        }
    }
    if {[llength $targets]} {
        puts "spares: pass $pass leaves registers far from a cluster in [llength $targets] places"
    }
}

# the ungated clock and the scan enable, as the design's own scan flops have them
set clock_net [[$block findBTerm core_clk] getNet]
set scan_enable NULL
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm CLK] getNet] ne $clock_net} continue
    set scan_enable [[$inst findITerm SE] getNet]
    break
}
if {$scan_enable eq "NULL"} {
    error "spares: no scan flop on the ungated clock"
}

# Build each cluster. Gates and ties keep dont_touch, so that repair never uses,
# resizes or removes them. The flops stay free, because the tree builder stops
# at a dont_touch sink.
set cluster 0
set spare_count 0
foreach place $placed_clusters {
    lassign $place x y
    set prefix [format spare_%03d $cluster]
    set high [odb::dbNet_create $block ${prefix}_high]
    set low [odb::dbNet_create $block ${prefix}_low]
    set next [dict create]
    for {set row 0} {$row < $cluster_rows} {incr row} {
        dict set next $row $x
    }
    set numbers [dict create]
    foreach {type cell count tie row} $spare_mix {
        set master [dict get $masters $type]
        set row_y [expr {$y + $row * $row_height}]
        set orient [lindex [row_segment $rows $row_y $x $x] 2]
        for {set copy 0} {$copy < $count} {incr copy} {
            set n [expr {[dict exists $numbers $type] ? [dict get $numbers $type] : 0}]
            dict set numbers $type [expr {$n + 1}]
            set inst [odb::dbInst_create $block $master ${prefix}_${type}_$n]
            $inst setOrient $orient
            $inst setLocation [dict get $next $row] $row_y
            $inst setPlacementStatus FIRM
            dict incr next $row [$master getWidth]
            incr spare_count
            switch $type {
                tiehi { [$inst findITerm H] connect $high }
                tielo { [$inst findITerm L] connect $low }
                flop {
                    [$inst findITerm D] connect $low
                    [$inst findITerm CLK] connect $clock_net
                    [$inst findITerm SE] connect $scan_enable
                }
                default {
                    set net [expr {$tie eq "high" ? $high : $low}]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $net
                        }
                    }
                }
            }
            if {$type ne "flop"} {
                $inst setDoNotTouch 1
            }
        }
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    incr cluster
}
global_connect
puts "spares: $spare_count cells in $cluster clusters"
