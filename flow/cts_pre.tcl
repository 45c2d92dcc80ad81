# Clock tree preparation

# Estimate clock wires on M5, where the tree is routed, in place of the platform's average.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock before the tree is built. The tree builder
# would give them a macro tree of their own, clocked well before the registers that
# feed them, and hold repair would pay for it. They go back on the register tree after.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "clock tree: [llength $::macro_clock_pins] SRAM clock pins taken off the clock"
