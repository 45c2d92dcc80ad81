# Scan flops and clock-gate test pins

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# tie the scan inputs low until the chains are stitched
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_in_tie]
set scan_low [odb::dbNet_create $block scan_in_low]
[$tie findITerm L] connect $scan_low

# swap each plain flop for the scan flop of the same drive and Vt
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
    set name [$inst getName]

    # keep the reset synchronizer off the chains
    if {[string match u_reset_sync.* $name]} continue
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    set nets [dict create]
    foreach term {CLK D QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $term] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $scan_low
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Synthesis ties the test pin of the clock gates that it infers low, and the SRAM
# wrappers tie their own gates' low. Tie every one to scan_en, so that every gated
# register shifts and every SRAM is clocked throughout shift.
set retied 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq $scan_enable} continue
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr retied
}
puts "scan: $retied clock-gate test pins tied to scan_en"

# remove tie cells left without loads
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net NULL
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            set net [$term getNet]
        }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
    incr removed
}
puts "scan: $removed unloaded tie cells removed"
