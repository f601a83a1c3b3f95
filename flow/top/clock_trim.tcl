# LATE BRANCHES OF THE TOP TREE
# The tree builder balances on its own wire estimates. Branches that cross a
# partition or run the length of the front-end channel must detour through
# the channels, and once routed they arrived up to 0.5 ns after the bulk of
# the top's flops (trial build s2). The estimate after the tree shows none of
# it, so this runs on the global routes. The weakest tree buffer on the way
# to the latest top flop, nearest the root among equals, is upsized by one
# size of the tree's own family, until no top flop lies more than the reserve
# after the median, and setup and hold are repaired again.
set trim_reserve 0.15
set trim_rounds 40
set family $::env(CLOCK_FAMILY)
set trim_sizes {}
foreach cell [get_lib_cells */${family}_*] {
    if {[regexp "^${family}_(\[0-9\]+)\$" [get_name $cell] -> size]} {
        lappend trim_sizes $size
    }
}
set trim_sizes [lsort -integer -unique $trim_sizes]
if {[llength $trim_sizes] < 2} {
    error "clock trim: the libraries hold no sizes of $family"
}
set largest [lindex $trim_sizes end]

# STAGE LIMITS
# The trim's aim is the flow's own and no target. The stage fails only where
# the tree that the trim leaves cannot meet the targets once routed: the
# insertion target and the skew target over both levels, each less its gap
# from the global routes to the routed layout. A gap is the routed figure
# less the global-route one, and a negative gap means that the global routes
# read late. Each is the smallest credit measured over runs r10, n3 and n4
# (the clocking notes, Clock trim).
set insertion_target 6.0
set skew_target 0.8
set latest_gap -0.351
set skew_gap -0.092
set latest_limit [expr {$insertion_target - $latest_gap}]
set skew_limit [expr {$skew_target - $skew_gap}]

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

# SKEW OVER BOTH LEVELS
# Middle of the early and late arrival at the slow corner, as the clock
# report reads it, over the top flops, the SRAM clock pins and each
# partition's flops, which lie between its clock pin plus the shortest and
# the longest tree path of its timing view.
source [file join [file dirname [info script]] view_paths.tcl]
set column_view ""
foreach lib $::env(SLOW_LIB_FILES) {
    if {[string match *column_module_slow.lib $lib]} {
        set column_view $lib
    }
}
if {$column_view eq ""} {
    error "clock trim: no partition view among SLOW_LIB_FILES"
}

proc slow_middle {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 6 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock trim: no core_clk arrival at [get_full_name $pin] at the slow corner"
    }
    expr {($early + $late) / 2.0}
}

proc skew_both_levels {flops view} {
    set arrivals [lmap entry $flops { slow_middle [lindex $entry 0] }]
    foreach pin [get_pins -quiet */clk0] {
        if {[get_property [get_property $pin instance] ref_name] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
            lappend arrivals [slow_middle $pin]
        }
    }
    set columns [get_pins -quiet *_col_column_module/I_core_clk]
    if {[llength $columns] != 4} {
        error "clock trim: [llength $columns] partition clock pins found, 4 expected"
    }
    foreach pin $columns {
        set paths [tree_paths $view I_core_clk [get_property $pin slew_max_rise]]
        set middle [slow_middle $pin]
        lappend arrivals [expr {$middle + [dict get $paths min]}] [expr {$middle + [dict get $paths max]}]
    }
    expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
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
set aim [expr {$median + $trim_reserve}]
puts [format "clock trim: %d top flops, median %.3f ns, latest %.3f ns, aim %.3f ns, skew over both levels %.3f ns at ss" \
    [llength $arrivals] $median [lindex $arrivals end 1] $aim [skew_both_levels $arrivals $column_view]]
puts "clock trim: upsizing within $family, sizes $trim_sizes"

set upsized 0
set stop "round limit of $trim_rounds reached"
for {set round 0} {$round < $trim_rounds} {incr round} {
    lassign [lindex $arrivals end] pin latest
    if {$latest <= $aim} {
        set stop "aim reached"
        break
    }
    set path [tree_path $pin]
    set chosen ""
    set others {}
    foreach inst $path {
        set master [[$inst getMaster] getName]
        if {![regexp "^${family}_(\[0-9\]+)\$" $master -> size]} {
            lappend others "[$inst getName] ($master)"
            continue
        }
        set step [lsearch $trim_sizes $size]
        if {$step < 0 || $size == $largest} {
            continue
        }
        if {$chosen eq "" || $size < $chosen_size} {
            set chosen $inst
            set chosen_size $size
            set next [lindex $trim_sizes $step+1]
        }
    }
    if {$chosen eq ""} {
        if {![llength $path]} {
            set why "no tree buffer on its path"
        } elseif {[llength $others]} {
            set why "no buffer of $family below ${family}_$largest on its path, and [join $others {, }] outside the family"
        } else {
            set why "every buffer on its path at ${family}_$largest, the largest size"
        }
        set stop [format "stopped at %s, %.3f ns: %s" [get_full_name $pin] $latest $why]
        break
    }
    puts [format "clock trim: %s %s_%d to %s_%d for %s at %.3f ns" [$chosen getName] \
        $family $chosen_size $family $next [get_full_name $pin] $latest]
    $chosen swapMaster [[ord::get_db] findMaster ${family}_$next]
    incr upsized
    estimate_parasitics -global_routing
    set arrivals [top_flop_arrivals]
}
puts "clock trim: $stop"
if {$upsized} {
    repair_timing_helper
    estimate_parasitics -global_routing
    set arrivals [top_flop_arrivals]
}

# VERDICT
set latest [lindex $arrivals end 1]
set skew [skew_both_levels $arrivals $column_view]
puts [format "clock trim: %d buffers upsized, latest top flop %s at %.3f ns against the aim %.3f ns" \
    $upsized [get_full_name [lindex $arrivals end 0]] $latest $aim]
puts [format "clock trim: latest top flop %.3f ns, stage limit %.3f ns; skew over both levels %.3f ns, stage limit %.3f ns" \
    $latest $latest_limit $skew $skew_limit]
set failures {}
if {$latest > $latest_limit} {
    lappend failures [format "latest top flop %.3f ns over %.3f ns (%.1f ns less the gap of %.3f ns)" \
        $latest $latest_limit $insertion_target $latest_gap]
}
if {$skew > $skew_limit} {
    lappend failures [format "skew over both levels %.3f ns over %.3f ns (%.1f ns less the gap of %.3f ns)" \
        $skew $skew_limit $skew_target $skew_gap]
}
if {[llength $failures]} {
    error "clock trim: the tree cannot meet its targets once routed: [join $failures {; }]"
}
