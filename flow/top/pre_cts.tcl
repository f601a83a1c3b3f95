# SRAM CLOCK ENTRIES OFF THE TREE
# The tree builder gives macro clock pins a tree of their own, which clocked
# the SRAMs about 1.5 ns ahead of the top's flops. Each SRAM's clock enters
# through its own integrated clock gate, whose clock pin leaves the clock net
# before the tree is built, and the clock tree hook hangs the gate on the
# flops' tree. An SRAM clock pin that still sits on the clock net leaves it
# in the same way. The partitions stay on the net, since the tree delivers
# them early by the insertion that their timing views give.
set block [ord::get_db_block]
set clock_net [[$block findBTerm IO_core_clk] getNet]
set detached 0

proc output_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        continue
    }
    set pin [$inst findITerm clk0]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "clock tree: [$inst getName]/clk0 is unconnected"
    }
    if {$net eq $clock_net} {
        $pin disconnect
        incr detached
        continue
    }

    # A gate that clocks anything besides its SRAM would take those loads off
    # the tree as well.
    set driver [output_of $net]
    if {$driver eq "" || ![string match sky130_fd_sc_hd__sdlclkp_* [[[$driver getInst] getMaster] getName]]} {
        error "clock tree: [$inst getName]/clk0 is driven by neither IO_core_clk nor a clock gate"
    }
    set gate [$driver getInst]
    if {[llength [$net getITerms]] != 2} {
        error "clock tree: [$gate getName] clocks more than [$inst getName]"
    }
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] ne $clock_net} {
        error "clock tree: [$gate getName]/CLK is not on IO_core_clk"
    }
    $gate_clock disconnect
    incr detached
}
if {$detached == 0} {
    error "clock tree: no SRAM clock pin or SRAM clock gate on IO_core_clk"
}
puts "clock tree: $detached SRAM clock entries detached from IO_core_clk"

source $::env(PROJECT_DIR)/flow/common/cts_cells.tcl
