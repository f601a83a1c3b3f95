# LAYOUT AND PARASITICS
set mode $::env(EXCEPTIONS_MODE)
set sdc_files [lmap file $::env(EXCEPTIONS_SDC) {file normalize $file}]
foreach lib $::env(EXCEPTIONS_LIBS) {
    read_liberty $lib
}
read_db $::env(EXCEPTIONS_DB)
read_spef $::env(EXCEPTIONS_SPEF)

# RECORDED EXCEPTIONS
# Path exceptions are recorded with their line instead of applied, so that
# each one can be probed alone against the paths that it names. Case analysis
# defines the mode and is applied as it stands. Disabled arcs and clock
# groups are not analysed here, so they fail the run.
set path_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
set other_commands {set_case_analysis unset_case_analysis set_disable_timing set_clock_groups}
foreach command [concat $path_commands $other_commands] {
    rename $command sdc_$command
}

proc sdc_place {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] in $::sdc_files} {
            set place "[file tail [dict get $frame file]]:[dict get $frame line]"
            return [list $place [string trim [dict get $frame cmd]]]
        }
    }
    return [list ? ?]
}

# Splits the options of a path exception. Edges are kept with their list, so
# that the probe names the same paths.
proc record_path_exception {command arguments} {
    set entry [dict create command $command arguments $arguments from {} from_option -from through {} \
        to {} to_option -to sides {} value {} place [sdc_place]]
    set sides {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -from - -rise_from - -fall_from {
                dict set entry from_option $word
                dict lappend entry from {*}[lindex $arguments [incr index]]
            }
            -to - -rise_to - -fall_to {
                dict set entry to_option $word
                dict lappend entry to {*}[lindex $arguments [incr index]]
            }
            -through - -rise_through - -fall_through {
                dict lappend entry through [list $word [lindex $arguments [incr index]]]
            }
            -setup {
                lappend sides max
            }
            -hold {
                lappend sides min
            }
            -comment {
                incr index
            }
            -start - -end - -ignore_clock_latency - -reset_path {
            }
            default {
                if {[string match -* $word] || [dict get $entry value] ne ""} {
                    puts "FAIL $::mode: option $word of $command is not analysed"
                    set ::failed 1
                }
                dict set entry value $word
            }
        }
    }
    if {![llength $sides]} {
        set sides [switch -- $command {
            set_false_path {list max min}
            set_max_delay {list max}
            set_min_delay {list min}
            set_multicycle_path {list max}
        }]
    }
    if {$command eq "set_min_delay"} {
        set sides min
    }
    dict set entry sides $sides
    lappend ::exceptions $entry
}

foreach command $path_commands {
    proc $command {args} "record_path_exception $command \$args"
}

# Case analysis is applied, and the endpoints that its pins reach are counted
# before the constant cuts them off.
proc set_case_analysis {value objects} {
    set paths [find_timing_paths -from $objects -unconstrained -path_delay max \
        -group_path_count $::path_limit -endpoint_path_count 1]
    lappend ::constants [dict create place [sdc_place] objects $objects endpoints [llength $paths]]
    sdc_set_case_analysis $value $objects
}

# A lifted constant no longer counts.
proc unset_case_analysis {objects} {
    set kept {}
    foreach entry $::constants {
        set lifted 1
        foreach object [dict get $entry objects] {
            if {$object ni $objects} {
                set lifted 0
            }
        }
        if {!$lifted} {
            lappend kept $entry
        }
    }
    set ::constants $kept
    sdc_unset_case_analysis $objects
}

proc set_disable_timing {args} {
    puts "FAIL $::mode: set_disable_timing at [lindex [sdc_place] 0] is not analysed"
    set ::failed 1
    sdc_set_disable_timing {*}$args
}

proc set_clock_groups {args} {
    puts "FAIL $::mode: set_clock_groups at [lindex [sdc_place] 0] is not analysed"
    set ::failed 1
    sdc_set_clock_groups {*}$args
}

# CONSTRAINTS
set path_limit 1000000
set failed 0
set exceptions {}
set constants {}
set ::clock_tree_built 1
foreach file $sdc_files {
    source $file
}
set_propagated_clock [all_clocks]

# CLOCKED INSTANCES
# Flops, SRAMs and partitions, by the clock that reaches their clock pin.
set clocked {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    foreach clock [get_property $pin clocks] {
        dict lappend clocked [get_name $clock] $pin
        dict set clock_of $instance [get_name $clock] 1
    }
}

# Register clock pins of one clock among the objects of a -from list. An
# empty list stands for every register of the clock.
proc launch_pins {clock objects} {
    if {![llength $objects]} {
        return [dict get $::clocked $clock]
    }
    set pins {}
    foreach object $objects {
        regexp {_p_([A-Za-z]+)$} $object -> kind
        switch $kind {
            Clock {
                if {[get_name $object] eq $clock} {
                    return [dict get $::clocked $clock]
                }
            }
            Pin {
                set instance [get_full_name [get_cells -of_objects $object]]
                if {[dict exists $::clock_of $instance $clock]} {
                    lappend pins {*}[get_pins -of_objects [get_cells $instance] -filter "is_register_clock == 1"]
                }
            }
            Instance {
                if {[dict exists $::clock_of [get_full_name $object] $clock]} {
                    lappend pins {*}[get_pins -of_objects $object -filter "is_register_clock == 1"]
                }
            }
        }
    }
    return $pins
}

# Ports by name, cell pins by their library pin and clock, to sort paths.
proc pin_kind {pin clock} {
    if {[$pin is_top_level_port]} {
        return [get_full_name $pin]
    }
    set kind [get_property $pin lib_pin_name]
    if {$clock ne ""} {
        append kind " of [get_name $clock]"
    }
    return $kind
}

proc through_arguments {entry} {
    set arguments {}
    foreach through [dict get $entry through] {
        lappend arguments {*}$through
    }
    if {[llength [dict get $entry to]]} {
        lappend arguments [dict get $entry to_option] [dict get $entry to]
    }
    return $arguments
}

proc filter_arguments {entry} {
    set arguments {}
    if {[llength [dict get $entry from]]} {
        lappend arguments [dict get $entry from_option] [dict get $entry from]
    }
    return [concat $arguments [through_arguments $entry]]
}

# PROBES
# Each exception in turn is stood in for by a wide delay bound on its own
# -from, -through and -to, so that paths between unrelated clocks are timed
# too, and the endpoints of the paths that it names are counted.
set probe_ns 1000.0
set excepted 0
set number 0
foreach entry $exceptions {
    incr number
    lassign [dict get $entry place] place text
    set filters [filter_arguments $entry]
    set endpoints {}
    foreach side [dict get $entry sides] {
        if {$side eq "max"} {
            sdc_set_max_delay $probe_ns {*}$filters
        } else {
            sdc_set_min_delay -$probe_ns {*}$filters
        }
        set paths [find_timing_paths -path_delay $side {*}$filters -group_path_count $path_limit -endpoint_path_count 1]
        set count 0
        set kinds {}
        foreach path $paths {
            set endpoint [get_property $path endpoint]
            dict set endpoints [get_full_name $endpoint] 1
            incr count
            set start [pin_kind [get_property $path startpoint] [get_property $path startpoint_clock]]
            set end [pin_kind $endpoint [get_property $path endpoint_clock]]
            dict incr kinds "$start to $end"
        }
        puts [format "EXCEPTION %s %d %s %s endpoints %d: %s" $mode $number $place $side $count $text]
        dict for {kind paths} $kinds {
            puts "  $paths paths from $kind"
        }
        incr excepted $count
        if {!$count} {
            puts "NOTE $mode: exception at $place covers no $side path"
        }

        # Same-clock paths between registers are never meant to be excepted.
        foreach clock [dict keys $clocked] {
            set launch [launch_pins $clock [dict get $entry from]]
            if {![llength $launch]} {
                continue
            }
            set arguments [concat [list [dict get $entry from_option] $launch] [through_arguments $entry]]
            set same 0
            foreach path [find_timing_paths -path_delay $side {*}$arguments -group_path_count $path_limit -endpoint_path_count 1] {
                set endpoint [get_property $path endpoint]
                set capture [get_property $path endpoint_clock]
                if {$capture eq "" || [get_name $capture] ne $clock || [$endpoint is_top_level_port]} {
                    continue
                }
                if {!$same} {
                    puts "FAIL $mode: exception at $place covers $side paths between $clock registers, such as\
                        [get_full_name [get_property $path startpoint]] to [get_full_name $endpoint]"
                    set failed 1
                }
                incr same
            }
            if {$same} {
                puts "FAIL $mode: exception at $place covers $same $clock register endpoints on $side paths"
            }
        }

        if {$side eq "max"} {
            unset_path_exceptions -setup {*}$filters
        } else {
            unset_path_exceptions -hold {*}$filters
        }
    }
    if {![dict size $endpoints]} {
        puts "FAIL $mode: exception at $place matches no path"
        set failed 1
    }
}

# CASE ANALYSIS
foreach entry $constants {
    lassign [dict get $entry place] place text
    puts [format "CONSTANT %s %s fanout endpoints %d: %s" $mode $place [dict get $entry endpoints] $text]
}

# TOTALS
# The exceptions are applied as written to count the timed endpoints.
foreach entry $exceptions {
    sdc_[dict get $entry command] {*}[dict get $entry arguments]
}
set timed [llength [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1]]
puts [format "FIGURE %s %d exceptions, %d case analyses, %d excepted endpoints of %d timed" \
    $mode [llength $exceptions] [llength $constants] $excepted $timed]

if {$failed} {
    puts "FAIL $mode timing exceptions"
    exit 1
}
puts "PASS $mode timing exceptions: no path between registers of one clock is excepted"
