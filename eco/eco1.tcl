# Track expiry ECO on the routed 1.0 layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/route.tcl
set_thread_count $::env(NUM_CORES)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
    puts "eco1: $text"
    puts $::report $text
}

proc fail {text} {
    puts $::report "FAIL $text"
    close $::report
    error "eco1: $text"
}

# Index the scan flops by name as the chain file gives it, and by their RTL
# names without the synthesis suffix. The database escapes the brackets.
set registers [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops $name $inst
        if {[regexp {^(.*)\$_[A-Z0-9_]+$} $name -> base]} {
            dict set registers $base $inst
        }
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        fail "no register $name"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    fail "net [$net getName] has no driving cell"
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc loads_of_master {net pattern} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [string match $pattern [master_of $inst]]} {
            lappend found $inst
        }
    }
    return [lsort -unique $found]
}

# Return 0 for the synchronizer's output net and for each net that copies it
# through buffers and an even number of inverters, 1 for its complement.
proc reset_parity {net} {
    set parity 0
    for {set depth 0} {$depth < 12} {incr depth} {
        set inst [driver $net]
        set master [master_of $inst]
        if {[$inst getName] eq "u_reset_sync.u_second"} {
            return $parity
        }
        if {[string match INV* $master]} {
            set parity [expr {1 - $parity}]
        } elseif {![string match BUF* $master]} {
            fail "net [$net getName] reaches $master before the reset synchronizer"
        }
        set net [pin_net $inst A]
    }
    fail "net [$net getName] does not reach the reset synchronizer"
}

# Find the logic that the change joins
set word_valid [pin_net [register u_ingest.word_valid] QN]
set word_cmd [pin_net [register u_ingest.word_cmd] QN]
set in_frame [pin_net [register u_ingest.in_frame] QN]
set frame_done [pin_net [register u_ingest.frame_done_q] QN]
foreach bit {0 1 60 61 62 63} {
    set word($bit) [pin_net [register "u_ingest.word_data\[$bit\]"] QN]
}

# The rejected-word counter loads through a clock gate whose enable holds the
# reject decode. Its data cone starts with AND2(~reset, ~frame_done_q).
set count_flop [register "u_ingest.rejected_count\[0\]"]
set count_gate [driver [pin_net $count_flop CLK]]
if {![string match ICG* [master_of $count_gate]]} {
    fail "rejected_count is not behind a clock gate"
}
set count_enable [pin_net $count_gate ENA]
set count_data [driver [pin_net $count_flop D]]
set no_clear [pin_net $count_data B]
set no_clear_gate [driver $no_clear]
if {![string match AND2* [master_of $no_clear_gate]] || [pin_net $no_clear_gate B] ne $frame_done} {
    fail "the counter's clear term is not AND2(~reset, ~frame_done_q)"
}
set not_reset [pin_net $no_clear_gate A]
if {[reset_parity $not_reset] != 0} {
    fail "net [$not_reset getName] is not the inverted reset"
}
set reset_net [pin_net [driver $not_reset] A]
while {[reset_parity $reset_net] != 1} {
    set reset_net [pin_net [driver $reset_net] A]
}
note "anchors: rejected-count gate [$count_gate getName], enable [$count_enable getName], clear term [$no_clear getName], reset [$reset_net getName], inverted reset [$not_reset getName]"

# The free decision of an aged track is ~(count + 1)[2], one AO332 on the read register
foreach bit {0 1 2} {
    set count($bit) [pin_net [register "u_track_update.u_tracks.rdata\[$bit\]"] QN]
}
set keep_gate [loads_of_master $count(2) AO332*]
if {[llength $keep_gate] != 1} {
    fail "expected one AO332 on the stored count, found [llength $keep_gate]"
}
set keep_net [pin_net $keep_gate Y]
set count_sum {}
foreach inst [loads_of_master $count(0) XOR2*] {
    if {[lsort [list [pin_net $inst A] [pin_net $inst B]]] eq [lsort [list $count(0) $count(1)]]} {
        set count_sum [pin_net $inst Y]
    }
}
if {$count_sum eq ""} {
    fail "no XOR2 of the stored count's bits 0 and 1"
}
note "anchors: keep decision [$keep_gate getName] driving [$keep_net getName], count bit 1 sum [$count_sum getName]"

# Hang the new gate beside the assignment gate's register, on the leaf that clocks its gate
set config_flop [register "u_ingest.assign_gate\[0\]"]
set config_gate [driver [pin_net $config_flop CLK]]
set clock_leaf [pin_net $config_gate CLK]
set scan_enable [pin_net $config_flop SE]
note "anchors: clock leaf [$clock_leaf getName], scan enable [$scan_enable getName]"

# Start incremental routing before any connection changes
global_route -start_incremental

set added {}
set touched {}

# Keep cell and net names apart, since a netlist reader takes them as one namespace
proc new_net {name} {
    if {[$::block findInst $name] ne "NULL" || [$::block findNet $name] ne "NULL"} {
        fail "the name $name is taken"
    }
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        fail "cannot create net $name"
    }
    return $net
}

proc new_cell {name master anchor} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        fail "no master $master"
    }
    if {[$::block findInst $name] ne "NULL" || [$::block findNet $name] ne "NULL"} {
        fail "the name $name is taken"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    lassign [$anchor getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}

# Connect a pin, and note an existing net whose wiring must change
proc hook {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        mark [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    mark $net
}

proc mark {net} {
    if {[$net getWire] ne "NULL" && [lsearch -exact $::touched $net] < 0} {
        lappend ::touched $net
    }
}

# Decode the track expiry command: valid, command, opcode 0x7, outside a frame
set opcode_gate [new_cell u_ingest.eco_opcode OR5x1_ASAP7_75t_L [register "u_ingest.word_data\[62\]"]]
set opcode_miss [new_net u_ingest.eco_opcode_miss]
hook $opcode_gate A $word_valid
hook $opcode_gate B $word_cmd
hook $opcode_gate C $word(62)
hook $opcode_gate D $word(61)
hook $opcode_gate E $word(60)
hook $opcode_gate Y $opcode_miss

set frame_gate [new_cell u_ingest.eco_outside NAND2x1_ASAP7_75t_L [register u_ingest.in_frame]]
set frame_miss [new_net u_ingest.eco_outside_miss]
hook $frame_gate A $in_frame
hook $frame_gate B $word(63)
hook $frame_gate Y $frame_miss

set accept_gate [new_cell u_ingest.eco_accept NOR2x1_ASAP7_75t_L [register u_ingest.in_frame]]
set accept_expiry [new_net u_ingest.accept_expiry]
hook $accept_gate A $opcode_miss
hook $accept_gate B $frame_miss
hook $accept_gate Y $accept_expiry

# Stop counting an accepted expiry command as rejected, unless reset or
# frame_done_q clears the counter in the same cycle
set count_hold [new_cell u_ingest.eco_count_hold NAND2x1_ASAP7_75t_L $count_gate]
set count_hold_net [new_net u_ingest.count_hold]
hook $count_hold A $accept_expiry
hook $count_hold B $no_clear
hook $count_hold Y $count_hold_net

set count_mask [new_cell u_ingest.eco_count_enable AND2x2_ASAP7_75t_L $count_gate]
set count_enable_new [new_net u_ingest.count_enable]
hook $count_mask A $count_enable
hook $count_mask B $count_hold_net
hook $count_mask Y $count_enable_new
hook $count_gate ENA $count_enable_new

# Limit register: loads on an accepted command and on reset, which sets it to 3
set limit_enable_gate [new_cell u_ingest.eco_limit_enable OR2x2_ASAP7_75t_L $config_gate]
set limit_enable [new_net u_ingest.limit_enable]
hook $limit_enable_gate A $accept_expiry
hook $limit_enable_gate B $reset_net
hook $limit_enable_gate Y $limit_enable

set limit_gate [new_cell u_ingest.eco_limit_clock_gate ICGx1_ASAP7_75t_L $config_gate]
set limit_clock [new_net u_ingest.eco_limit_clock]
hook $limit_gate CLK $clock_leaf
hook $limit_gate ENA $limit_enable
hook $limit_gate SE $scan_enable
hook $limit_gate GCLK $limit_clock

foreach bit {0 1} {
    set data_gate [new_cell u_ingest.eco_limit_data_$bit NAND2x1_ASAP7_75t_L $config_flop]
    set limit_data($bit) [new_net u_ingest.limit_data_$bit]
    hook $data_gate A $not_reset
    hook $data_gate B $word($bit)
    hook $data_gate Y $limit_data($bit)

    set flop [new_cell "u_ingest.expiry_limit\\\[$bit\\\]\$_SDFFE_PP1P_" SDFHx1_ASAP7_75t_L $config_flop]
    set limit_flop($bit) $flop
    set limit_low($bit) [new_net u_ingest.expiry_limit_n$bit]
    hook $flop CLK $limit_clock
    hook $flop D $limit_data($bit)
    hook $flop SE $scan_enable
    hook $flop QN $limit_low($bit)

    # Drive the long wire to the track update from a buffer beside the register
    set buffer [new_cell u_ingest.eco_limit_buffer_$bit BUFx4f_ASAP7_75t_L $config_flop]
    set limit_far($bit) [new_net u_track_update.expiry_limit_n$bit]
    hook $buffer A $limit_low($bit)
    hook $buffer Y $limit_far($bit)
}

# Free an aged track when (count + 1) > limit: keep = ~(count + 1)[2] & ~(low bits > limit)
set above_low [new_cell u_track_update.eco_above_low OA211x2_ASAP7_75t_L $keep_gate]
set above_low_net [new_net u_track_update.above_low]
hook $above_low A1 $count_sum
hook $above_low A2 $limit_far(1)
hook $above_low B $count(0)
hook $above_low C $limit_far(0)
hook $above_low Y $above_low_net

set not_above [new_cell u_track_update.eco_not_above AOI21x1_ASAP7_75t_L $keep_gate]
set not_above_net [new_net u_track_update.not_above]
hook $not_above A1 $count_sum
hook $not_above A2 $limit_far(1)
hook $not_above B $above_low_net
hook $not_above Y $not_above_net

set keep_and [new_cell u_track_update.eco_keep AND2x2_ASAP7_75t_L $keep_gate]
set keep_early [new_net u_track_update.eco_keep_count]
hook $keep_gate Y $keep_early
hook $keep_and A $keep_early
hook $keep_and B $not_above_net
hook $keep_and Y $keep_net

# Supply pins of the new cells
global_connect

# Legalize the new cells with every other cell locked
set status [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0} {
        dict set status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {inst placement} $status {
    $inst setPlacementStatus $placement
}
check_placement
foreach inst $added {
    lassign [$inst getLocation] x y
    note [format "cell %s %s at %.3f %.3f um" [$inst getName] [master_of $inst] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Put each new flop on the nearest shortest chain, after a flop that is not the chain's last
set chain_rows [dict create]
set handle [open $::env(ECO_CHAINS_IN)]
set header {}
while {[gets $handle line] >= 0} {
    if {[string match #* $line]} {
        lappend header $line
        continue
    }
    lassign [split $line \t] chain position name inverted
    dict lappend chain_rows $chain [list $name $inverted]
}
close $handle

proc chain_length {rows} {
    return [expr {[llength $rows] - ([string match scan_out* [lindex $rows end 0]] ? 1 : 0)}]
}

set used_chains {}
foreach bit {0 1} {
    set flop $limit_flop($bit)
    lassign [$flop getLocation] fx fy
    set shortest 1000000
    dict for {chain rows} $chain_rows {
        if {[lsearch $used_chains $chain] < 0} {
            set shortest [expr {min($shortest, [chain_length $rows])}]
        }
    }
    set best {}
    set best_distance 0
    dict for {chain rows} $chain_rows {
        if {[lsearch $used_chains $chain] >= 0 || [chain_length $rows] != $shortest} continue
        for {set position 0} {$position < [llength $rows] - 2} {incr position} {
            set inst [dict get $flops [lindex $rows $position 0]]
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $chain $position]
                set best_distance $distance
            }
        }
    }
    lassign $best chain position
    lappend used_chains $chain
    set rows [dict get $chain_rows $chain]
    set before [dict get $flops [lindex $rows $position 0]]
    set after [dict get $flops [lindex $rows [expr {$position + 1}] 0]]
    if {[pin_net $after SI] ne [pin_net $before QN]} {
        fail "chain $chain: [$after getName] is not shifted from [$before getName]"
    }

    # Shift the new flop from the chosen flop, and the next flop from the new one
    hook $flop SI [pin_net $before QN]
    hook $after SI $limit_low($bit)

    # QN inverts, so every bit after the new flop arrives inverted
    set inverted [expr {1 - [lindex $rows $position 1]}]
    set updated [lrange $rows 0 $position]
    lappend updated [list [string map {\\ {}} [$flop getName]] $inverted]
    foreach row [lrange $rows [expr {$position + 1}] end] {
        lappend updated [list [lindex $row 0] [expr {1 - [lindex $row 1]}]]
    }
    dict set chain_rows $chain $updated
    note [format "chain %d: %s after %s, %.1f um away, %d flops" $chain [$flop getName] \
        [$before getName] [expr {double($best_distance) / $dbu}] [chain_length $updated]]
}

set handle [open $::env(ECO_CHAINS_OUT) w]
foreach line $header {
    puts $handle $line
}
foreach chain [lsort -integer [dict keys $chain_rows]] {
    set position 0
    foreach row [dict get $chain_rows $chain] {
        puts $handle [join [list $chain $position {*}$row] \t]
        incr position
    }
}
close $handle

# Reroute only the nets whose pins changed
foreach net $touched {
    odb::dbWire_destroy [$net getWire]
}
note "nets: [llength $touched] existing nets rewired, [llength $added] cells added"
foreach net [lsort [lmap net $touched {$net getName}]] {
    note "rewired $net"
}
global_route -end_incremental -verbose
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt
if {![design_is_routed]} {
    fail "the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

# Time the new logic on the routed wires
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
note [format "worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -through [get_nets u_track_update.not_above] -format full_clock_expanded
report_checks -path_delay min -through [get_nets u_ingest.limit_data_0]
report_checks -path_delay min -through [get_nets u_ingest.limit_data_1]

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
close $report
