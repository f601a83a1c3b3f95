# PARTITION LINKS HELD
# A partition drives each output from a buf_2 at its pin, which the top's
# repair treats like any other driver.
# Links that only reach the neighbour across the channel have no rows for a
# buffer. Repair once put one in the spine beside the channel, 250 um away, and
# the detour made the slew worse, so these nets are held as they are.
set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "column_module"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set top_loads 0
        foreach load [$net getITerms] {
            if {$load ne $iterm && ![[[$load getInst] getMaster] isBlock]} {
                incr top_loads
            }
        }
        if {$top_loads == 0} {
            set_dont_touch [get_nets [$net getName]]
            incr held
        }
    }
}
if {$held == 0} {
    error "partition outputs: no link between partitions found"
}
puts "partition outputs: $held links between partitions held"
