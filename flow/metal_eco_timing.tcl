# Timing through the changed nets at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_TIMING_DEF)
set eco_dir $::env(ECO_DIR)
set tag $::env(ECO_TIMING_TAG)
set corner $::env(VIEW_CORNER)

# Time the layout as sign-off does: the built tree, the grade's functional
# constraints, one corner's Liberty and the wires extracted from this layout
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $eco_dir/timing_${tag}_$corner.spef
write_spef $spef
read_spef $spef
set period [get_property [get_clocks core_clk] period]
puts "metal eco timing: $tag, [file tail $::env(FUNC_SDC)], period $period ps, $corner"

# Gather every pin that the change touched, before and after
set pins {}
set record [open $eco_dir/changed_nets.tsv]
gets $record
while {[gets $record line] >= 0} {
    lassign [split $line \t] name kind before after
    foreach pin [concat $before $after] {
        if {[string first / $pin] > 0 && $pin ni $pins} {
            lappend pins $pin
        }
    }
}
close $record

# Report the worst setup and hold path through each pin
proc worst_through {pin delay} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay]
    if {[llength $paths] == 0} {
        return [list - - -]
    }
    set path [lindex $paths 0]
    list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

set table [open $eco_dir/timing_${tag}_$corner.tsv w]
puts $table "pin\tsetup_ps\tsetup_from\tsetup_to\thold_ps\thold_from\thold_to"
puts $table [format "design\t%.1f\t-\t-\t%.1f\t-\t-" [worst_slack -max] [worst_slack -min]]
foreach pin [lsort $pins] {
    puts $table [join [concat $pin [worst_through $pin max] [worst_through $pin min]] \t]
}
close $table
puts [format "metal eco timing: %s %s setup %.1f ps, hold %.1f ps, %d pins in %s" $tag $corner \
    [worst_slack -max] [worst_slack -min] [llength $pins] $eco_dir/timing_${tag}_$corner.tsv]
