# LATE BRANCHES OF THE TOP TREE
# The tree builder balances on its own wire estimates. Branches that cross a
# partition or run the length of the front-end channel must detour through
# the channels, and once routed they arrived up to 0.5 ns after the bulk of
# the top's flops (trial build s2), which put the latest core_clk pin 0.04 ns
# over the 6.0 ns insertion limit. The estimate after the tree shows none of
# it, so this runs on the global routes. The weakest tree buffer on the way
# to the latest top flop, nearest the root among equals, is upsized by one
# step, until no top flop lies more than the reserve after the median, and
# setup and hold are repaired again.
set trim_reserve 0.15
set trim_sizes {1 2 4 6 8 12 16}
set trim_rounds 40

estimate_parasitics -global_routing

proc top_flop_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        if {[string match spare_* $name]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name $clocks] ne "core_clk"} {
            continue
        }
        set ref [get_property [get_property $pin instance] ref_name]
        if {![string match sky130_fd_sc_hd__* $ref]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) != Inf} {
            lappend arrivals [list $pin $arrival]
        }
    }
    if {![llength $arrivals]} {
        error "clock trim: no core_clk flop with an arrival"
    }
    return [lsort -real -index 1 $arrivals]
}

# Tree buffers from the root down to a clock pin, through the clock gates.
proc tree_path {pin} {
    set block [ord::get_db_block]
    set path {}
    set net [get_nets -of_objects $pin]
    while {[llength $net]} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            break
        }
        set inst [$block findInst [get_full_name [get_property $driver instance]]]
        if {$inst eq "NULL"} {
            break
        }
        set master [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
            set net [get_nets -quiet -of_objects [get_pins [$inst getName]/CLK]]
            continue
        }
        if {![string match clkbuf_* [$inst getName]]} {
            break
        }
        set path [linsert $path 0 $inst]
        set net [get_nets -quiet -of_objects [get_pins [$inst getName]/A]]
    }
    return $path
}

set arrivals [top_flop_arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}] 1]
set limit [expr {$median + $trim_reserve}]
puts [format "clock trim: %d top flops, median %.3f ns, latest %.3f ns, limit %.3f ns" \
    [llength $arrivals] $median [lindex $arrivals end 1] $limit]
set upsized 0
for {set round 0} {$round < $trim_rounds} {incr round} {
    lassign [lindex $arrivals end] pin latest
    if {$latest <= $limit} {
        break
    }
    set chosen ""
    foreach inst [tree_path $pin] {
        if {![regexp {^sky130_fd_sc_hd__buf_([0-9]+)$} [[$inst getMaster] getName] -> size]} {
            continue
        }
        set step [lsearch $trim_sizes $size]
        if {$step < 0 || $step == [llength $trim_sizes] - 1} {
            continue
        }
        if {$chosen eq "" || $size < $chosen_size} {
            set chosen $inst
            set chosen_size $size
            set next [lindex $trim_sizes $step+1]
        }
    }
    if {$chosen eq ""} {
        puts [format "clock trim: %s at %.3f ns has no buffer left to upsize on its path" [get_full_name $pin] $latest]
        break
    }
    puts [format "clock trim: %s buf_%d to buf_%d for %s at %.3f ns" [$chosen getName] \
        $chosen_size $next [get_full_name $pin] $latest]
    $chosen swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_$next]
    incr upsized
    estimate_parasitics -global_routing
    set arrivals [top_flop_arrivals]
}
puts [format "clock trim: %d buffers upsized, latest top flop %.3f ns against %.3f ns" \
    $upsized [lindex $arrivals end 1] $limit]
if {$upsized} {
    repair_timing_helper
}
