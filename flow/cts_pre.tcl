# Clock tree preparation

# Estimate clock wires on M5, where the tree is routed, in place of the platform's average.
set_wire_rc -clock -layer M5

# Take the SRAM clock gates off the clock before the tree is built. The tree builder
# would give the SRAMs a macro tree of their own, clocked well before the registers
# that feed them, and hold repair would pay for it. Each gate drives one SRAM clock
# pin, and both go back on the register tree after.
set ::sram_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set gate NULL
    foreach pin [[$iterm getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            set gate [$pin getInst]
        }
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "clock tree: [$inst getName] has no clock gate on its clock pin"
    }
    lappend ::sram_gates [list [$inst getName] [$gate getName]]
    [$gate findITerm CLK] disconnect
}
puts "clock tree: [llength $::sram_gates] SRAM clock gates taken off the clock"
