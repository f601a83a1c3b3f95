source [file join [file dirname [info script]] .. flow eco change_list.tcl]
set used [change_list_used]

# LIBRARIES
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# NETLISTS
read_verilog $::env(FLAT_COLUMN_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier castlegar_bpe_top
set columns {U0_col_column_module U1_col_column_module U2_col_column_module U3_col_column_module}

# PARASITICS
source [file join [file dirname [info script]] annotation.tcl]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# LIMITS
set insertion_limit 6.0
set skew_limit 0.8
set failed 0

# CLOCK PINS
# Every flop and SRAM clock pin of both levels. Arrivals are taken midway
# between early and late, so that the OCV derates do not count as skew, and
# the insertion is judged on the late arrival.
set sinks {}
set unclocked 0
set tied 0
set spares 0
set used_flops 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set ref [get_property [get_property $pin instance] ref_name]

    # Port 1 clocks of the SRAMs are tied low in the RTL, and spare flops on
    # their cluster's tie. A spare is found by its name, and the name must end
    # in its own master. Any other clock pin on a tie cell is still a failure.
    # A spare flop that the change list uses is timed like any other flop, and
    # once a list is given, a spare flop must be on its tie unless listed.
    set spare [expr {[regexp {^(spare_[^/]+_[0-9]+_(sdfrtp_1|sdfstp_1))/CLK$} $name -> cell kind]
        && $ref eq "sky130_fd_sc_hd__$kind"}]
    set listed [expr {$spare && [dict exists $used $cell]}]
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] == 1
            && [get_property [get_property $drivers instance] ref_name] eq "sky130_fd_sc_hd__conb_1"} {
        if {[string match sky130_sram_* $ref] && [get_property $pin lib_pin_name] eq "clk1"} {
            incr tied
            continue
        }
        if {[regexp {(^|/)spare_[^/]+_[0-9]+_(sdfrtp_1|sdfstp_1)/CLK$} $name -> - kind]
                && $ref eq "sky130_fd_sc_hd__$kind" && !$listed} {
            incr spares
            continue
        }
        puts "FAIL $mode $corner: $name is tied to a constant"
        set failed 1
        continue
    }
    if {$listed} {
        incr used_flops
    } elseif {$spare && [dict size $used]} {
        puts "FAIL $mode $corner: spare $name is clocked but not in the change list"
        set failed 1
    }
    if {[string match sky130_sram_* $ref]} {
        set level sram
    } elseif {[regexp {^(U[0-3]_col_column_module)/} $name -> column]} {
        set level $column
    } else {
        set level top
    }
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        incr unclocked
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    foreach clock $clocks {
        dict lappend sinks [get_name $clock] [list $name $level $late [expr {($late + $early) / 2}]]
    }
}
if {![dict size $sinks]} {
    puts "FAIL $mode $corner: no clocked register pin found"
    exit 1
}
if {$unclocked} {
    puts "FAIL $mode $corner: $unclocked register clock pins carry no clock"
    set failed 1
}
puts "NOTE $mode $corner: $tied SRAM port 1 clock pins tied low, left out"
puts "SPARES $mode $corner: $spares spare flop clock pins tied low, left out"
if {[dict size $used]} {
    puts "SPARES $mode $corner: $used_flops used spare flop clock pins timed as sinks"
}

proc spread {entries} {
    set late [lmap entry $entries { lindex $entry 2 }]
    set middle [lmap entry $entries { lindex $entry 3 }]
    list [llength $entries] [tcl::mathfunc::min {*}$middle] [tcl::mathfunc::max {*}$middle] \
        [tcl::mathfunc::max {*}$late]
}

# INSERTION AND SKEW
puts [format "%-8s %-22s %6s %8s %8s %8s %8s" clock pins count min max late skew]
dict for {clock entries} $sinks {
    set levels {}
    foreach entry $entries {
        dict lappend levels [lindex $entry 1] $entry
    }
    dict for {level group} $levels {
        lassign [spread $group] count low high late
        puts [format "%-8s %-22s %6d %8.3f %8.3f %8.3f %8.3f" $clock $level $count $low $high $late [expr {$high - $low}]]
    }
    lassign [spread $entries] count low high late
    set skew [expr {$high - $low}]
    puts [format "FIGURE %s %s %s clock insertion min %.3f max %.3f late %.3f skew %.3f ns over %d pins" \
        $mode $corner $clock $low $high $late $skew $count]
    if {$late > $insertion_limit} {
        puts [format "FAIL %s %s %s insertion %.3f ns over %.1f ns" $mode $corner $clock $late $insertion_limit]
        set failed 1
    }
    if {$skew > $skew_limit} {
        puts [format "FAIL %s %s %s skew %.3f ns over %.1f ns" $mode $corner $clock $skew $skew_limit]
        set failed 1
    }

    # Earliest and latest pins, for the record.
    set ranked [lsort -real -index 3 $entries]
    foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
        puts [format "  %8.3f %s" [lindex $entry 3] [lindex $entry 0]]
    }
}

# CLOCK-PATH SLEW
# A limit given by set_max_transition -clock_path binds every pin of the tree:
# buffers, gates, muxes and the clock pins themselves.
set slew_limit {}
foreach sdc $::env(FLAT_SDC) {
    set file [open $sdc]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
            if {![regexp {\s([0-9]*\.?[0-9]+)\s} "$line " -> value]} {
                puts "FAIL $sdc: no value read from '$line'"
                set failed 1
                continue
            }
            lappend slew_limit $value
        }
    }
    close $file
}
set tree {}
foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_hierarchical] && [llength [get_property $pin clocks]]} {
        lappend tree [list [get_full_name $pin] [get_property $pin slew_max]]
    }
}
set tree [lsort -real -decreasing -index 1 $tree]
puts [format "FIGURE %s %s clock tree slew max %.3f ns over %d pins" $mode $corner [lindex $tree 0 1] [llength $tree]]
foreach entry [lrange $tree 0 2] {
    puts [format "  %8.3f %s" [lindex $entry 1] [lindex $entry 0]]
}
if {[llength $slew_limit]} {
    set limit [tcl::mathfunc::min {*}$slew_limit]
    set over {}
    foreach entry $tree {
        if {[lindex $entry 1] > $limit} {
            lappend over $entry
        }
    }
    foreach entry [lrange $over 0 9] {
        puts [format "  %8.3f %s" [lindex $entry 1] [lindex $entry 0]]
    }
    if {[llength $over]} {
        puts [format "FAIL %s %s clock-path slew over %.3f ns at %d pins" $mode $corner $limit [llength $over]]
        set failed 1
    } else {
        puts [format "PASS %s %s clock-path slew within %.3f ns at %d pins" $mode $corner $limit [llength $tree]]
    }
} else {
    puts "NOTE $mode $corner: no set_max_transition -clock_path in the constraints, clock-path slew not judged"
}

if {$failed} {
    exit 1
}
puts "PASS $mode $corner clock insertion and skew"
