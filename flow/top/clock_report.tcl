# CLOCK ARRIVALS
# One corner per session. Arrivals are the middle of the early and late
# times, so the derates do not count as skew. A partition's own flops lie
# between its clock pin plus the shortest and the longest tree path of its
# timing view.
source [file join [file dirname [info script]] .. eco change_list.tcl]
set used [change_list_used]
set corner $::env(CLOCK_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_lef $::env(COLUMN_LEF)
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
read_sdc $::env(CLOCK_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

source [file join [file dirname [info script]] view_paths.tcl]

proc middle {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    expr {($late + $early) / 2.0}
}

# GROUPS
# A spare flop's clock pin is on its cluster's tie and is counted apart. A
# spare is found by its name, and its name must end in its own master. A
# spare flop that the change list uses is counted with its clock, and once a
# list is given, any other spare flop with a clock fails.
proc spare_flop {pin} {
    set cell [get_cells -of_objects $pin]
    expr {[regexp {^spare_.+_[0-9]+_(sdfrtp_1|sdfstp_1)$} [get_full_name $cell] -> kind]
        && [get_property $cell ref_name] eq "sky130_fd_sc_hd__$kind"}
}

proc spare_on_tie {pin} {
    if {![spare_flop $pin] || [dict exists $::used [get_full_name [get_cells -of_objects $pin]]]} {
        return 0
    }
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    expr {[llength $drivers] == 1
        && [get_property [get_property $drivers instance] ref_name] eq "sky130_fd_sc_hd__conb_1"}
}

set groups {core {} apb {} sram {} column {}}
set spares 0
set used_flops {core_clk {} apb_clk {}}
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match sky130_fd_sc_hd__sdf* [get_property $cell ref_name]]} {
        continue
    }
    set clocks [get_property $pin clocks]
    set name [expr {[llength $clocks] ? [get_property [lindex $clocks 0] full_name] : "none"}]
    set cell_name [get_full_name $cell]
    if {[dict size $used] && [spare_flop $pin] && $name ne "none"} {
        if {[dict exists $used $cell_name]} {
            dict lappend used_flops $name $cell_name
        } else {
            puts "FAIL [get_full_name $pin] is a spare on $name but not in the change list"
        }
    }
    if {$name eq "core_clk"} {
        dict lappend groups core $pin
    } elseif {$name eq "apb_clk"} {
        dict lappend groups apb $pin
    } elseif {[spare_on_tie $pin]} {
        incr spares
    } else {
        puts "FAIL [get_full_name $pin] has no clock"
    }
}
puts "SPARES $spares spare flop clock pins on their ties, left out"
if {[dict size $used]} {
    dict for {clock cells} $used_flops {
        puts "SPARES [llength $cells] used spare flops on $clock[expr {[llength $cells] ? " ([join $cells {, }])" : ""}]"
    }
}
foreach cell [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *] {
    foreach pin {clk0} {
        set pin [get_pins [get_full_name $cell]/$pin]
        if {![llength [get_property $pin clocks]]} {
            puts "FAIL [get_full_name $pin] has no clock"
            continue
        }
        dict lappend groups sram $pin
    }
}
foreach pin [get_pins *_col_column_module/I_core_clk] {
    dict lappend groups column $pin
}
set column_slew [tcl::mathfunc::max {*}[lmap pin [dict get $groups column] { get_property $pin slew_max_rise }]]
set paths [tree_paths $::env(COLUMN_LIB) I_core_clk $column_slew]

proc summary {label values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-26s %6d %8.3f %8.3f %8.3f %8.3f" $label [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

puts [format "corner %s, partition tree paths %.3f to %.3f ns at a clock slew of %.3f ns" \
    $corner [dict get $paths min] [dict get $paths max] $column_slew]
puts [format "%-26s %6s %8s %8s %8s %8s" group pins min max mean spread]
set core_clk {}
dict for {group pins} $groups {
    if {![llength $pins]} {
        puts "FAIL no clock pins in group $group"
        continue
    }
    set values [lmap pin $pins { middle $pin }]
    summary $group $values
    if {$group eq "column"} {
        set inside [concat \
            [lmap value $values { expr {$value + [dict get $paths min]} }] \
            [lmap value $values { expr {$value + [dict get $paths max]} }]]
        summary "column flops" $inside
        lappend core_clk {*}$inside
    } elseif {$group ne "apb"} {
        lappend core_clk {*}$values
    }
}
summary "core_clk, both levels" $core_clk

# LIMITS
set insertion [tcl::mathfunc::max {*}$core_clk]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$core_clk]}]
set apb [lmap pin [dict get $groups apb] { middle $pin }]
foreach {label value limit} [list \
        "core_clk insertion" $insertion 6.0 \
        "core_clk skew across both levels" $skew 0.8 \
        "apb_clk insertion" [tcl::mathfunc::max {*}$apb] 6.0] {
    puts [format "%s %s %.3f ns, limit %.1f ns" [expr {$value <= $limit ? "PASS" : "FAIL"}] $label $value $limit]
}

# LATEST AND EARLIEST TOP FLOPS
set ranked [lsort -real -index 1 [lmap pin [dict get $groups core] { list [get_full_name $pin] [middle $pin] }]]
foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
    puts [format "  %8.3f %s" [lindex $entry 1] [lindex $entry 0]]
}
foreach pin [concat [dict get $groups sram] [dict get $groups column]] {
    puts [format "  %8.3f %s" [middle $pin] [get_full_name $pin]]
}
report_check_types -max_slew -violators

# LEAF LOADS
# Sinks and load of every net that drives a clock pin of a group, written to
# CLOCK_LEAVES. With CLOCK_BASELINE, the table of the start layout, each leaf
# that the change list names for a used spare flop must gain exactly those
# flops, each clock must gain them and no other sink, and every other leaf
# must keep its sinks. A leaf whose load moved by more than
# CLOCK_LOAD_TOLERANCE fF is listed. The load includes coupling, so new wires
# that pass beside a leaf show here without any new sink; their delay is
# judged by the insertion and skew checks, which read the same parasitics.
proc env_given {name} {
    expr {[info exists ::env($name)] && $::env($name) ne ""}
}

if {[env_given CLOCK_LEAVES] || [env_given CLOCK_BASELINE]} {
    set leaves {}
    dict for {group pins} $groups {
        set clock [expr {$group eq "apb" ? "apb_clk" : "core_clk"}]
        foreach pin $pins {
            set net [get_full_name [get_nets -of_objects $pin]]
            if {![dict exists $leaves $net]} {
                dict set leaves $net [list $clock 0 [get_property [get_nets -of_objects $pin] capacitance]]
            }
            dict set leaves $net [lreplace [dict get $leaves $net] 1 1 [expr {[lindex [dict get $leaves $net] 1] + 1}]]
        }
    }
    foreach clock {core_clk apb_clk} {
        set count 0
        set sinks 0
        dict for {net entry} $leaves {
            if {[lindex $entry 0] eq $clock} {
                incr count
                incr sinks [lindex $entry 1]
            }
        }
        dict set totals $clock $sinks
        puts [format "leaves %s %d sinks on %d nets" $clock $sinks $count]
    }
    if {[env_given CLOCK_LEAVES]} {
        set file [open $::env(CLOCK_LEAVES) w]
        dict for {net entry} $leaves {
            puts $file [join [concat [list $net] $entry] \t]
        }
        close $file
    }

    if {[env_given CLOCK_BASELINE]} {
        set load_tolerance [expr {$::env(CLOCK_LOAD_TOLERANCE) / 1000.0}]
        set baseline {}
        set file [open $::env(CLOCK_BASELINE)]
        foreach line [split [string trim [read $file]] \n] {
            set fields [split $line \t]
            if {[llength $fields] != 4 || ![string is integer -strict [lindex $fields 2]]
                    || ![string is double -strict [lindex $fields 3]]} {
                puts "FAIL $::env(CLOCK_BASELINE): unreadable line '$line'"
                continue
            }
            dict set baseline [lindex $fields 0] [lrange $fields 1 3]
        }
        close $file

        # Leaves that take a used spare flop, from the change list, and the
        # sinks that each clock gains by them.
        set joined {}
        dict for {cell use} $used {
            if {[dict exists $use pins CLK]} {
                dict incr joined [dict get $use pins CLK]
            }
        }
        set sinks_added {core_clk 0 apb_clk 0}
        dict for {net count} $joined {
            if {![dict exists $baseline $net]} {
                puts "FAIL $net, which the change list names as a clock, is no leaf of the start layout"
                continue
            }
            dict incr sinks_added [lindex [dict get $baseline $net] 0] $count
        }
        foreach clock {core_clk apb_clk} {
            set before 0
            set worst 0.0
            set worst_net ""
            dict for {net entry} $baseline {
                lassign $entry leaf_clock sinks load
                if {$leaf_clock ne $clock} {
                    continue
                }
                incr before $sinks
                set added [expr {[dict exists $joined $net] ? [dict get $joined $net] : 0}]
                if {![dict exists $leaves $net]} {
                    puts "FAIL $clock leaf $net of the start layout is gone"
                    continue
                }
                lassign [dict get $leaves $net] now_clock now_sinks now_load
                if {$now_sinks != $sinks + $added} {
                    puts "FAIL $clock leaf $net has $now_sinks sinks, [expr {$sinks + $added}] expected"
                }
                if {!$added && abs($now_load - $load) > $load_tolerance} {
                    puts [format "  %s leaf %s load %.2f fF, %+.2f fF from the start" $clock $net \
                        [expr {$now_load * 1000.0}] [expr {($now_load - $load) * 1000.0}]]
                }
                if {!$added && abs($now_load - $load) > abs($worst)} {
                    set worst [expr {$now_load - $load}]
                    set worst_net $net
                }
            }
            dict for {net entry} $leaves {
                if {[lindex $entry 0] eq $clock && ![dict exists $baseline $net]} {
                    puts "FAIL $clock leaf $net is not in the start layout"
                }
            }
            set added [dict get $sinks_added $clock]
            set verdict [expr {[dict get $totals $clock] == $before + $added
                && [llength [dict get $used_flops $clock]] == $added ? "PASS" : "FAIL"}]
            puts [format "%s %s %d sinks (%d at the start, %d used spare flops, %d expected), largest load change on a leaf without a new sink %+.2f fF (%s)" \
                $verdict $clock [dict get $totals $clock] $before [llength [dict get $used_flops $clock]] $added \
                [expr {$worst * 1000.0}] $worst_net]
        }
    }
}
