# LIBRARIES
# One corner per session, so that port budgets and clock latencies are never
# mixed between corners.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# NETLISTS
# The partition's netlist stands in for its timing view, so that all four
# copies are timed through their own cells and wires.
read_verilog $::env(FLAT_COLUMN_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier castlegar_bpe_top
set columns {U0_col_column_module U1_col_column_module U2_col_column_module U3_col_column_module}

# PARASITICS
# Read ahead of the constraints, because the port budgets follow the clock
# arrivals that they give.
source [file join [file dirname [info script]] annotation.tcl]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
check_setup -verbose

# Setup is judged at the slow corner only, hold at both.
set checks [expr {$corner eq "slow" ? {max min} : {min}}]
set failed 0

# WHOLE DESIGN
foreach side $checks {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        puts "FAIL $mode $corner $check: no constrained path found"
        set failed 1
        continue
    }
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set violating [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000]]
    puts [format "FIGURE %s %s %s WNS %.3f TNS %.3f ns, %d failing endpoints" $mode $corner $check $worst $total $violating]
    if {$worst < 0} {
        set failed 1
    }
}

# USED SPARES
# A spare flop that the change list uses is a register like any other: it
# must be clocked and timed at its data or scan data pin.
set used [change_list_used]
foreach cell [dict keys $used] {
    if {![regexp {_(sdfrtp_1|sdfstp_1)$} $cell]} {
        continue
    }
    set clocks [lmap clock [get_property [get_pins $cell/CLK] clocks] { get_name $clock }]
    if {![llength $clocks]} {
        puts "FAIL $mode $corner: used spare $cell has no clock"
        set failed 1
        continue
    }
    foreach side $checks {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set paths [find_timing_paths -path_delay $side -to [get_pins "$cell/D $cell/SCD"] -group_path_count 1]
        if {![llength $paths]} {
            puts "FAIL $mode $corner $check: no path to $cell/D or $cell/SCD"
            set failed 1
            continue
        }
        set path [lindex $paths 0]
        puts [format "SPARES %s %s %s used spare %s on %s, slack %.3f ns at %s" $mode $corner $check \
            $cell [join $clocks ,] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}

# PARTITION BOUNDARY
# Each group is one bus at one copy. The bus table reads these lines.
set groups {
    left_in {I_left_valid I_left_row[*] I_left_msg[*]}
    left_out {O_left_valid O_left_row[*] O_left_msg[*]}
    right_in {I_right_valid I_right_row[*] I_right_msg[*]}
    right_out {O_right_valid O_right_row[*] O_right_msg[*]}
    load {I_load_valid I_load_kind[*] I_load_row[*] I_load_data[*]}
    control_in {I_tile_start I_column_odd I_cfg_slope[*] I_cfg_trunc[*]}
    control_out {O_perf_read O_perf_write}
    down {O_down_valid O_down_msg[*]}
    depth {O_depth_valid O_depth_data[*]}
}
set boundary {}
foreach column $columns {
    dict for {group ports} $groups {
        set pins [get_pins [lmap port $ports { string cat $column/ $port }]]
        lappend boundary {*}$pins
        foreach side $checks {
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
            if {![llength $paths]} {
                puts [format "BUS %s %s %s %s %s none" $mode $corner $check $column $group]
                continue
            }
            set path [lindex $paths 0]
            puts [format "BUS %s %s %s %s %s %.3f %s %s" $mode $corner $check $column $group \
                [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}

# WORST BOUNDARY PATHS
foreach side $checks {
    report_checks -path_delay $side -through $boundary -group_path_count 10 -format end -digits 3
    report_checks -path_delay $side -through $boundary -fields {slew cap fanout} -digits 3
}

# WORST PATHS OF THE WHOLE DESIGN
foreach side $checks {
    report_checks -path_delay $side -group_path_count 5 -format end -digits 3
    report_checks -path_delay $side -fields {slew cap fanout} -digits 3
}

if {$failed} {
    puts "FAIL $mode $corner: negative slack in the flat design"
    exit 1
}
puts "PASS $mode $corner flat timing"
