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
source [file join [file dirname [info script]] .. annotation.tcl]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# BUDGETS
set file [open $::env(BUDGET_LIST)]
set budgets [split [string trim [read $file]] \n]
close $file
if {![llength $budgets]} {
    puts "FAIL $mode $corner: no budgets in $::env(BUDGET_LIST)"
    exit 1
}

# Largest finite value of a pin property over both edges, or empty where no
# constrained path passes the pin.
proc edge_values {pin property} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin ${property}_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend values $value
        }
    }
    return $values
}

# MEAN CLOCK ARRIVAL PER PLACEMENT
# The middle of early and late at every register of the copy, as the
# partition's own budgets count from its mean arrival.
set registers [all_registers -clock_pins -edge_triggered]
# Spare flops have their clock pin tied and no arrival, so they are counted
# apart. Any other register without a finite arrival fails.
foreach column $columns {
    set middles {}
    set spares 0
    foreach pin $registers {
        set name [get_full_name $pin]
        if {![string match $column/* $name]} {
            continue
        }
        if {[string match $column/spare_* $name]} {
            incr spares
            continue
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]
            || abs($late) == Inf || abs($early) == Inf} {
            puts "FAIL $mode $corner $name: no clock arrival"
            exit 1
        }
        lappend middles [expr {($late + $early) / 2}]
    }
    puts "SPARES $mode $corner $column: $spares spare clock pins left out"
    if {![llength $middles]} {
        puts "FAIL $mode $corner $column: no clocked register found"
        exit 1
    }
    dict set mean $column [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
}

# MARGINS
# Inputs: the top's arrival at the partition pin, counted from the copy's
# mean clock arrival, against the input delay. Outputs: the time the top
# leaves at the pin against the output delay. A positive margin means the
# top keeps within the partition's budget.
set checks [expr {$corner eq "slow" ? {max min} : {min}}]
set failed 0
foreach column $columns {
    set center [dict get $mean $column]
    puts [format "FIGURE %s %s %s mean clock arrival %.3f ns" $mode $corner $column $center]
    foreach side $checks {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        foreach direction {input output} {
            set worst ""
            set worst_pin ""
            set untimed {}
            foreach line $budgets {
                lassign $line port kind clock period max min setup hold
                if {$kind ne $direction} {
                    continue
                }
                set pin [get_pins $column/$port]
                set arrivals [edge_values $pin arrival_$side]
                set slacks [edge_values $pin slack_$side]
                if {[llength $arrivals] != 2 || [llength $slacks] != 2} {
                    lappend untimed [regsub {\[\d+\]$} $port {[*]}]
                    continue
                }
                if {$direction eq "input" && $side eq "max"} {
                    set margin [expr {$max - ([tcl::mathfunc::max {*}$arrivals] - $center)}]
                } elseif {$direction eq "input"} {
                    set margin [expr {([tcl::mathfunc::min {*}$arrivals] - $min) - $center}]
                } elseif {$side eq "max"} {
                    set required [tcl::mathfunc::min {*}[lmap a $arrivals s $slacks { expr {$a + $s} }]]
                    set margin [expr {$required - ($center + $period - $setup - $max)}]
                } else {
                    set required [tcl::mathfunc::max {*}[lmap a $arrivals s $slacks { expr {$a - $s} }]]
                    set margin [expr {($center + $hold - $min) - $required}]
                }
                if {$worst eq "" || $margin < $worst} {
                    set worst $margin
                    set worst_pin $port
                }
            }
            if {$worst eq ""} {
                puts "FAIL $mode $corner $column $check $direction: no timed pin"
                set failed 1
                continue
            }
            puts [format "BUDGET %s %s %s %s %s margin %.3f ns at %s, %d pins untimed %s" \
                $mode $corner $column $check $direction $worst $worst_pin [llength $untimed] [lsort -unique $untimed]]
            if {$worst < 0} {
                set failed 1
            }
        }
    }
}

if {$failed} {
    puts "FAIL $mode $corner: a placement exceeds the partition's budgets"
    exit 1
}
puts "PASS $mode $corner budgets hold in every placement"
