# PARTITION OUTPUT BUFFERS
# A partition drives each output straight from its port register, a size-1
# scan flop, whose edge at the slow corner passed the 0.75 ns slew limit after
# about 200 um of routed wire. Every partition output that feeds top cells gets
# a buffer at its pin, which the top then repairs like any other driver.
# Links that only reach the neighbour across the channel have no rows for a
# buffer. Repair put one in the spine beside the channel, 250 um away, and
# the detour made the slew worse, so these nets are held as they are.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set added 0
set held 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "column_module"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set loads {}
        foreach load [$net getITerms] {
            if {$load ne $iterm && ![[[$load getInst] getMaster] isBlock]} {
                lappend loads $load
            }
        }
        if {![llength $loads] && ![llength [$net getBTerms]]} {
            set_dont_touch [get_nets [$net getName]]
            incr held
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set name "column_output_buffer_$added"
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block "column_output_$added"]
        foreach load $loads {
            $load disconnect
            $load connect $output
        }
        foreach bterm [$net getBTerms] {
            $bterm disconnect
            $bterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        set_dont_touch [get_cells $name]
        incr added
    }
}
puts "partition outputs: $added buffers at the pins, $held links between partitions held"
