# SRAM CLOCK PINS OFF THE TREE
# The tree builder gives macro clock pins a tree of their own, which clocked
# the SRAMs about 1.5 ns ahead of the top's flops. Their clock pins leave the
# clock net before the tree is built, and the clock tree hook hangs them on
# the flops' tree. The partitions stay on the net, since the tree delivers
# them early by the insertion that their timing views give.
set block [ord::get_db_block]
set clock_net [[$block findBTerm IO_core_clk] getNet]
set detached 0
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        $iterm disconnect
        incr detached
    }
}
if {$detached == 0} {
    error "clock tree: no SRAM clock pin on IO_core_clk"
}
puts "clock tree: $detached SRAM clock pins detached from IO_core_clk"

source [file join [file dirname [info script]] tie_padding.tcl]
