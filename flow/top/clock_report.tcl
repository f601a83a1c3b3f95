# CLOCK ARRIVALS
# One corner per session. Arrivals are the middle of the early and late
# times, so the derates do not count as skew. A partition's own flops lie
# between its clock pin plus the shortest and the longest tree path of its
# timing view.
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

# Shortest and longest clock tree path of a timing view's clock pin, each as
# its table gives it at the pin's slew.
proc tree_paths {path pin slew} {
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "no pin $pin in $path"
    }
    set body_text [string range $text $start end]
    set found {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\s*\(([^)]*)\)\s*\{([^\}]*)\}}]
        if {![regexp $pattern $body_text -> template body]} {
            error "no ${kind}_clock_tree_path on $pin in $path"
        }
        regexp {values\s*\(([^)]*)\)} $body -> values
        set numbers [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $values]
        set slews $slew
        if {[llength $numbers] > 1} {
            set pattern [string map [list NAME $template] {lu_table_template\s*\(\s*NAME\s*\)\s*\{[^\}]*index_1\s*\("([^"]*)"}]
            if {![regexp $pattern $text -> index]} {
                error "no template $template in $path"
            }
            set slews [split [string map {" " ""} $index] ,]
        }
        dict set found $kind [interpolate $slews $numbers $slew]
    }
    return $found
}

proc interpolate {xs ys x} {
    if {[llength $ys] == 1} {
        return [lindex $ys 0]
    }
    set last [expr {[llength $xs] - 1}]
    for {set i 0} {$i < $last - 1 && $x > [lindex $xs $i+1]} {incr i} {}
    lassign [lrange $xs $i $i+1] x0 x1
    lassign [lrange $ys $i $i+1] y0 y1
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

proc middle {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    expr {($late + $early) / 2.0}
}

# GROUPS
# A spare flop's clock pin is on its cluster's tie and is counted apart. A
# spare is found by its name, and its name must end in its own master.
proc spare_on_tie {pin} {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {![regexp {^spare_.+_[0-9]+_(sdfrtp_1|sdfstp_1)$} [get_full_name $cell] -> kind]
            || $ref ne "sky130_fd_sc_hd__$kind"} {
        return 0
    }
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    expr {[llength $drivers] == 1
        && [get_property [get_property $drivers instance] ref_name] eq "sky130_fd_sc_hd__conb_1"}
}

set groups {core {} apb {} sram {} column {}}
set spares 0
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match sky130_fd_sc_hd__sdf* [get_property $cell ref_name]]} {
        continue
    }
    set clocks [get_property $pin clocks]
    set name [expr {[llength $clocks] ? [get_property [lindex $clocks 0] full_name] : "none"}]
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
