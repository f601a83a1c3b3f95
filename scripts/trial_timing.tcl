# DESIGN
# One view per session: one placed level, or both levels flat. Clocks stay
# ideal, because no tree is built yet.
set view $::env(TRIAL_VIEW)
set mode $::env(TRIAL_MODE)
set corner slow
set label "$view $mode"
foreach lib $::env(TRIAL_LIBS) {
    read_liberty $lib
}
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set columns {}
switch $view {
    column - top {
        read_db $::env(TRIAL_DB)
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
    }
    flat {
        read_verilog $::env(FLAT_COLUMN_NETLIST)
        read_verilog $::env(FLAT_TOP_NETLIST)
        link_design -hier castlegar_bpe_top
        set columns {U0_col_column_module U1_col_column_module U2_col_column_module U3_col_column_module}
        read_spef $::env(FLAT_TOP_SPEF)
        foreach column $columns {
            read_spef -path $column $::env(FLAT_COLUMN_SPEF)
        }
    }
    default {
        puts "FAIL unknown view $view"
        exit 1
    }
}

# ANNOTATION
# Every driver that loads a net must carry the estimate. Drivers without one
# may only be ties, or ports and spare outputs that load nothing.
if {$view eq "flat"} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set counts [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation]
    if {![llength $counts]} {
        puts "FAIL $label: parasitic annotation not read"
        exit 1
    }
    set reported [tcl::mathop::+ {*}[lmap {- count} $counts { set count }]]
    set unloaded 0
    set ties 0
    set loaded {}
    foreach line [lrange [split $annotation \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set port [get_ports -quiet $name]
        set tie 0
        if {$port ne ""} {
            set net [get_nets -quiet -of_objects $port]
        } else {
            set pin [get_pins $name]
            set net [get_nets -quiet -of_objects $pin]
            set tie [expr {![llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]]}]
        }
        if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr unloaded
        } elseif {$tie} {
            incr ties
        } else {
            lappend loaded $name
        }
    }
    puts "FIGURE $label: $reported drivers without parasitics: $unloaded load nothing, $ties are ties"
    if {[llength $loaded]} {
        puts "FAIL $label: [llength $loaded] loaded drivers without parasitics, such as [lrange $loaded 0 4]"
        exit 1
    }
}

# CONSTRAINTS
set ::clock_tree_built 0
foreach sdc $::env(TRIAL_SDC) {
    read_sdc $sdc
}
check_setup -verbose

set worst [worst_slack -max]
set total [total_negative_slack -max]
set failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
puts [format "FIGURE %s setup WNS %.3f TNS %.3f ns, %d failing endpoints" $label $worst $total $failing]

# PATH CLASSES
# A path is classed by where it starts and ends. In the flat view a name
# carries its partition copy, and in the top view a partition is one cell, so
# its pin on the path stands in for the register behind it.
proc column_of {name} {
    if {[regexp {^U([0-3])_col_column_module/(.*)$} $name -> column rest]} {
        return [list $column $rest]
    }
    return [list "" $name]
}

source [file join [file dirname [info script]] trial_stages.tcl]

proc partition_class {start end} {
    set stage [stage_of $end]
    if {[regexp {column_regfile_block|O_\w+_select|S_cost_bank} $start] && $stage == 1} {
        return "register-file read"
    }
    if {$stage} {
        return "message stage $stage"
    }
    if {[regexp {column_regfile_block} $end]} {
        return "register-file write"
    }
    if {[regexp {^U_unit_column_msg_block} $end]} {
        return "message unit control"
    }
    if {[regexp {^I_} $start] || [regexp {^O_} $end] && ![regexp / $end]} {
        return "partition ports"
    }
    return "partition, other"
}

# Bus of a path that enters a partition copy, named by the copy's pin (top
# view) or by the input register beside that pin (flat view).
proc bus_in {name} {
    foreach {pattern class} {
        {^(I_left_|I_right_|S_left_|S_right_)} "column links"
        {^(I_load_|S_load_)} "load bus"
        {^(I_tile_start|I_column_odd|I_cfg_|S_tile_start_buf|S_column_odd_buf|S_cfg_)} "control bus"
        {^(I_rst_n|U_core_cell_rstsync)} "resets"
        {^I_scan_} "scan ports"
    } {
        if {[regexp $pattern $name]} {
            return $class
        }
    }
    return ""
}

# Bus of a path that leaves a copy, named by its output register or pin.
proc bus_out {name} {
    foreach {pattern class} {
        {^O_(left|right)_} "column links"
        {^O_down_} "bottom-row message bus"
        {^O_depth_} "depth bus"
        {^O_perf_} "control bus"
        {^O_scan_} "scan ports"
    } {
        if {[regexp $pattern $name]} {
            return $class
        }
    }
    return ""
}

proc top_class {start end} {
    if {[regexp {_sram/(clk|dout)} $start]} {
        return "SRAM read"
    }
    if {[regexp {_sram/[a-z]} $end]} {
        return "SRAM write"
    }
    if {[regexp {^IO_apb_} $start] || [regexp {^IO_apb_} $end]
            || [regexp {^U_(cpu_apb_module|sys_reset_module)} $start] || [regexp {^U_(cpu_apb_module|sys_reset_module)} $end]} {
        return "APB and crossings"
    }
    if {[regexp {^IO_scan_} $start] || [regexp {^IO_scan_} $end]} {
        return "scan ports"
    }
    foreach {pattern class} {
        U_cost_census_module "census cost unit"
        U_img_linebuf_module "line buffer"
        U_pix_pixel_module "pixel input"
        U_left_wrap_module "wrap register file"
        U_tile_sequencer_module "load and control stations"
        U_msg_msgstore_module "message store"
        U_out_depth_module "depth output"
        U_stat_perf_module "performance counters"
    } {
        if {[regexp "^$pattern" $end]} {
            return $class
        }
    }
    if {[regexp {^IO_} $start] || [regexp {^IO_} $end]} {
        return "top ports"
    }
    return "top, other"
}

# The output pin by which a path leaves a partition copy in the top view.
proc output_pin {path} {
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {[regexp {^U[0-3]_col_column_module/(O_[A-Za-z_]+)} $name -> pin]} {
            return $pin
        }
    }
    return ""
}

proc class_of {path} {
    global view
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lassign [column_of $start] start_column start_name
    lassign [column_of $end] end_column end_name
    if {[regexp {/(RESET_B|SET_B)$|I_rst_n$} $end] || [regexp {^IO_(core|apb)_rst_n$|^I_rst_n$} $start]} {
        return "resets"
    }
    if {$view eq "column"} {
        return [partition_class $start $end]
    }
    if {[regexp {^IO_scan_} $start] || [regexp {^IO_scan_} $end]} {
        return "scan ports"
    }
    if {$start_column ne "" && $start_column eq $end_column} {
        return [partition_class $start_name $end_name]
    }
    if {$start_column ne "" && $end_column ne ""} {
        return "column links"
    }
    if {[regexp {^(IO_|U_cpu_apb_module|U_sys_reset_module)} $start]} {
        return [top_class $start $end]
    }
    if {$end_column ne ""} {
        set class [bus_in $end_name]
        if {$class eq "column links" && [regexp {^U_left_wrap_module} $start]} {
            return "column wrap"
        }
        if {$class ne ""} {
            return $class
        }
    }
    if {$start_column ne ""} {
        set name [expr {$view eq "top" ? [output_pin $path] : $start_name}]
        set class [bus_out $name]
        if {$class eq "column links" && [regexp {^U_left_wrap_module} $end]} {
            return "column wrap"
        }
        if {$class ne ""} {
            return $class
        }
    }
    return [top_class $start $end]
}

# PATH SHAPE
# Logic cells and their delay, repeater and wire delay along the path, and
# the largest fanout and slew on it, read to tell logic depth from wire and
# drive.
proc shape_of {path} {
    set cells 0
    set logic 0.0
    set repeaters 0.0
    set wire 0.0
    set fanout 0
    set slew 0.0
    set previous ""
    set previous_arrival 0.0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous_arrival}]
            set cell [get_cells -of_objects $pin]
            if {![get_property $pin is_port] && [get_full_name $cell] eq [get_full_name [get_cells -of_objects $previous]]} {
                set master [get_lib_cells -of_objects $cell]
                if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
                    set repeaters [expr {$repeaters + $step}]
                } else {
                    incr cells
                    set logic [expr {$logic + $step}]
                }
            } else {
                set wire [expr {$wire + $step}]
            }
        }
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                set fanout [expr {max($fanout, $loads)}]
            }
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        set previous $pin
        set previous_arrival $arrival
    }
    return [list $cells $logic $repeaters $wire $fanout $slew]
}

set limit $::env(TRIAL_SLACK_LIMIT)
set paths [find_timing_paths -path_delay max -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1]
puts "NOTE $label: [llength $paths] endpoints within $limit ns of failing"
set classes {}
set stages {}
foreach path $paths {
    set slack [get_property $path slack]
    set class [class_of $path]
    if {![dict exists $classes $class]} {
        dict set classes $class [dict create worst $slack failing 0 path $path]
    } elseif {$slack < [dict get $classes $class worst]} {
        dict set classes $class worst $slack
        dict set classes $class path $path
    }
    if {$slack < 0} {
        dict set classes $class failing [expr {[dict get $classes $class failing] + 1}]
    }
    set end [lindex [column_of [get_full_name [get_property $path endpoint]]] 1]
    set stage [stage_of $end]
    if {$stage} {
        if {![dict exists $stages $stage]} {
            dict set stages $stage [dict create worst $slack failing 0 path $path]
        } elseif {$slack < [dict get $stages $stage worst]} {
            dict set stages $stage worst $slack
            dict set stages $stage path $path
        }
        if {$slack < 0} {
            dict set stages $stage failing [expr {[dict get $stages $stage failing] + 1}]
        }
    }
}

set report [open $::env(TRIAL_REPORT) w]
foreach class [lsort [dict keys $classes]] {
    set path [dict get $classes $class path]
    lassign [shape_of $path] cells logic repeaters wire fanout slew
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "CLASS %s | %s | worst %.3f | failing %d | %d logic cells %.2f ns, repeaters %.2f ns, wire %.2f ns, fanout %d, slew %.2f ns | %s -> %s" \
        $label $class [dict get $classes $class worst] [dict get $classes $class failing] \
        $cells $logic $repeaters $wire $fanout $slew $start $end]
    puts $report "==== $class"
    set command [list report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] \
        -path_delay max -fields {slew cap fanout} -digits 3]
    with_output_to_variable text $command
    puts $report $text
}
foreach stage [lsort -integer [dict keys $stages]] {
    set path [dict get $stages $stage path]
    lassign [shape_of $path] cells logic repeaters wire fanout slew
    puts [format "STAGE %s | %d | worst %.3f | failing %d | %d logic cells %.2f ns, repeaters %.2f ns, wire %.2f ns | %s -> %s" \
        $label $stage [dict get $stages $stage worst] [dict get $stages $stage failing] $cells $logic $repeaters $wire \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
if {![dict size $classes]} {
    puts "FAIL $label: no path within $limit ns"
    exit 1
}
if {$view ne "top" && $mode eq "func" && [dict size $stages] != 7} {
    puts "FAIL $label: paths of [dict size $stages] message stages found, not 7"
    exit 1
}
puts "PASS $label timed"
