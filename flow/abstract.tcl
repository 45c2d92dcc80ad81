# LEF abstract of the final layout

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Block every layer that the layout uses over the whole outline
set lef $::env(VIEWS_DIR)/carpinus_nms.lef
write_abstract_lef -bloat_occupied_layers $lef

# Collect the supply straps on M8 as extra pin shapes
proc strap_rects {block net_name layer_name microns} {
    set rects {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                continue
            }
            lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" \
                [expr {[$box xMin] / double($microns)}] [expr {[$box yMin] / double($microns)}] \
                [expr {[$box xMax] / double($microns)}] [expr {[$box yMax] / double($microns)}]]
        }
    }
    if {[llength $rects] == 0} {
        error "views: no $layer_name straps on $net_name"
    }
    return $rects
}

# Make the M8 and M9 straps the supply pins and leave M8 and M9 unblocked, so that
# the chip's grid can land on either layer. M1 to M7 stay blocked.
set handle [open $lef]
set lines [split [read $handle] "\n"]
close $handle
set output {}
set supply ""
set skip 0
foreach line $lines {
    if {[regexp {^  PIN (VDD|VSS)$} $line -> name]} {
        set supply $name
    } elseif {[regexp {^  END (VDD|VSS)$} $line]} {
        set supply ""
    }
    if {$supply ne "" && [string trim $line] eq "LAYER M9 ;"} {
        lappend output "      LAYER M8 ;"
        lappend output {*}[strap_rects $block $supply M8 $microns]
    }
    if {[regexp {^    LAYER (\S+) ;$} $line -> layer]} {
        set skip [expr {$layer in {M8 M9 V8}}]
    } elseif {[regexp {^  END$} $line]} {
        set skip 0
    }
    if {!$skip} {
        lappend output $line
    }
}
set handle [open $lef w]
puts -nonewline $handle [join $output "\n"]
close $handle
puts "views: $lef"
