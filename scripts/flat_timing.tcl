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
# arrivals that they give. FLAT_SKIP_SPEF names copies whose SPEF is left
# out, to see the annotation check fail.
set skipped [expr {[info exists ::env(FLAT_SKIP_SPEF)] ? $::env(FLAT_SKIP_SPEF) : {}}]
read_spef $::env(FLAT_TOP_SPEF)
foreach column $columns {
    if {$column in $skipped} {
        puts "NOTE $mode $corner: SPEF of $column left out"
        continue
    }
    read_spef -path $column $::env(FLAT_COLUMN_SPEF)
}

# UNANNOTATED DRIVERS
# Every driver must have parasitics, except for these kinds, which drive no
# wire at all:
#  - tie: the unused output of a tie cell, which has no net.
#  - load: the output of a buffer or inverter that repair left as a load on
#    a data net. The output has no net, and the input is annotated on the net
#    that it loads.
#  - sram_port1: the read data of the SRAMs' second port, which the wrappers
#    hold deselected and leave open. The nets have no loads.
# Anything else, boundary nets included, fails the run. Note that the report
# only lists a driver whose own piece of the net lacks parasitics. A copy
# whose SPEF misses its port nets is therefore seen only at the nets between
# two copies, not at those that the top drives or loads.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set kinds {tie 0 load 0 sram_port1 0 other 0}
set others {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
        dict set found $section $count
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} {
        continue
    }
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    set net [get_nets -quiet -of_objects $pin]
    set inputs [llength [get_pins -quiet -of_objects $cell -filter "direction == input"]]
    set outputs [llength [get_pins -quiet -of_objects $cell -filter "direction == output"]]
    set master [get_property $cell ref_name]
    if {$section eq "unannotated" && $net eq "" && $inputs == 0} {
        set kind tie
    } elseif {$section eq "unannotated" && $net eq "" && $inputs == 1 && $outputs == 1} {
        set kind load
    } elseif {$section eq "unannotated" && [string match sky130_sram_* $master]
            && [string match {dout1\[*\]} [get_property $pin lib_pin_name]]
            && ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        set kind sram_port1
    } else {
        set kind other
        lappend others "$section $name ($master)"
    }
    dict incr kinds $kind
}
if {![info exists found] || ![dict exists $found unannotated] || ![dict exists $found "partially unannotated"]} {
    puts "FAIL $mode $corner: parasitic annotation not read"
    exit 1
}
set listed [tcl::mathop::+ {*}[dict values $kinds]]
set reported [expr {[dict get $found unannotated] + [dict get $found "partially unannotated"]}]
set cells [llength [get_cells -hierarchical *]]
puts [format "FIGURE %s %s %d drivers without parasitics over %d cells: %s" $mode $corner $reported $cells \
    [join [lmap {kind count} $kinds { string cat $kind " " $count }] ", "]]
if {$listed != $reported} {
    puts "FAIL $mode $corner: $reported drivers reported without parasitics, $listed listed"
    exit 1
}
if {[dict get $kinds other]} {
    foreach driver [lrange $others 0 19] {
        puts "UNANNOTATED $mode $corner $driver"
    }
    puts "FAIL $mode $corner: [dict get $kinds other] drivers without parasitics are of no named kind"
    exit 1
}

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
