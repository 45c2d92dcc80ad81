# Carpinus-NMS floorplan: macros, halos and pins

source $::env(FLOORPLAN_GEOMETRY)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# place each macro by its role in the data flow
set placed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set path [string map {\\ {}} $name]
    if {$master eq "fakeram_256x64" && [regexp {^g_band\[(\d)\]\.u_sort\.u_band_(a|b)\.u_mem$} $path -> band set]} {
        set role band_${set}_$band
    } elseif {$master eq "fakeram_256x64" && $path eq "u_track_update.u_tracks.u_mem"} {
        set role tracks
    } elseif {$master eq "fakeram7_64x256" && $path eq "u_assign.u_costs.u_mem"} {
        set role costs
    } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
        error "floorplan: macro $name ($master) has no place"
    } else {
        continue
    }
    lassign [dict get $macro_places $role] orient x y
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    dict set macro_insts $role $inst
    incr placed
}
if {$placed != [dict size $macro_places]} {
    error "floorplan: placed $placed macros of [dict size $macro_places]"
}
puts "floorplan: placed $placed macros"

# Give every macro a halo and a hard placement blockage over it, so that no cell
# lands against its pins.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    odb::dbBox_create $inst $halo $halo $halo $halo
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Keep cells out of the pocket between the cost matrix and band 3's B bank, and out of
# the strip east of that bank. Its only way out runs west past the bank's pin face, and
# global routing overflowed there on the nets of the logic that placement put inside.
set costs_box [[dict get $macro_insts costs] getBBox]
set bank_box [[dict get $macro_insts band_b_3] getBBox]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set pocket [odb::dbBlockage_create $block [expr {[$bank_box xMin] - $halo}] \
    [expr {[$costs_box yMax] + $halo}] [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]]

# Make it soft, because the end caps and taps along the core edge lie under it.
$pocket setSoft

# order ports by prefix, then by bus name and bit
proc ports_by_prefix {block prefixes} {
    set ordered {}
    foreach prefix $prefixes {
        set found {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![string match ${prefix}* $name]} continue
            set bit 0
            regexp {^(.*)\[(\d+)\]$} $name -> base bit
            lappend found [list [regsub {\[\d+\]$} $name {}] $bit $name]
        }
        foreach entry [lsort -index 0 [lsort -integer -index 1 $found]] {
            lappend ordered [lindex $entry 2]
        }
    }
    return $ordered
}

# place pins in their windows
lassign $die_box die_x0 die_y0 die_x1 die_y1
foreach window $pin_windows {
    lassign $window prefixes edge layer first pitch
    set names [ports_by_prefix $block $prefixes]
    set count [llength $names]
    if {$edge in {west east}} {
        set first [expr {$first + ($count - 1) * $pitch / 2.0}]
        set pitch [expr {-$pitch}]
    }
    set index 0
    foreach name $names {
        set along [expr {$first + $index * $pitch}]
        switch $edge {
            north { set location [list $along $die_y1] }
            south { set location [list $along $die_y0] }
            west  { set location [list $die_x0 $along] }
            east  { set location [list $die_x1 $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts "floorplan: $count pins of $prefixes on the $edge edge"
}

set unplaced 0
foreach bterm [$block getBTerms] {
    set pins [$bterm getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
        puts "floorplan: port [$bterm getName] has no window"
        incr unplaced
    }
}
if {$unplaced} {
    error "floorplan: $unplaced ports left unplaced"
}
