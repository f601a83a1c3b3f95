# DESIGN
# The routed database in the router, or the hand-off netlist in a plain
# timing session. Both corners are loaded together, so that each port
# budget names the register nearest the mean clock arrival at every corner.
set mode $::env(SDC_MODE)
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(SDC_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
set plain [expr {![info exists ::env(SDC_DB)]}]
if {$plain} {
    read_verilog $::env(SDC_NETLIST)
    link_design $::env(SDC_TOP)
} else {
    read_db $::env(SDC_DB)
}
foreach corner $corners {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(SDC_SPEF)]
}

# CONSTRAINTS
# The project's constraints take the clock arrivals from the built tree. A
# resolved SDC must set the propagated clocks itself and load no other file.
# In the plain session, anything that reading prints is a command or object
# that the session does not know.
set resolved [expr {$::env(SDC_KIND) eq "resolved"}]
set failed 0
if {!$resolved} {
    set ::clock_tree_built 1
}
if {[catch {with_output_to_variable messages {read_sdc $::env(SDC_FILE)}} error]} {
    puts "FAIL $mode: $error"
    exit 1
}
if {$plain} {
    foreach line [split [string trim $messages] \n] {
        if {$line ne ""} {
            puts "FAIL $mode: $line"
            set failed 1
        }
    }
}
if {!$resolved} {
    set_propagated_clock [all_clocks]
} elseif {[namespace exists ::clock_arrival] || [info procs at_mean_arrival] ne ""} {
    puts "FAIL $mode: reading $::env(SDC_FILE) loaded the clock-arrival helper"
    set failed 1
}

# SLACK
# Worst slack and the number of timed endpoints for each corner and check.
foreach corner $corners {
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000]
        set slacks [lmap path $paths { get_property $path slack }]
        if {![llength $slacks]} {
            puts "FAIL $mode $corner $check: no constrained endpoint"
            set failed 1
            continue
        }
        puts [format "SLACK %s %s %s %.6f %d" $mode $corner $check [tcl::mathfunc::min {*}$slacks] [llength $slacks]]
    }
}

# REFERENCE REGISTERS
# The resolved SDC names the registers that the router's session found
# nearest the mean clock arrival. A plain session picks its own from its own
# arrivals, so every port budget moves by the difference of the two
# registers' arrivals here, which is reported for the comparison.
proc rising_arrival {corner pin clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
            || ![string is double -strict $early] || ![string is double -strict $late]} {
        error "no rising $clock arrival at [get_full_name $pin] in $corner"
    }
    return [list $early $late]
}

if {$plain && $resolved} {
    set named {}
    set handle [open $::env(SDC_FILE)]
    foreach line [split [read $handle] \n] {
        if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
            dict set named $clock $pin 1
        }
    }
    close $handle
    set ::clock_tree_built 1
    source $::env(SDC_HELPER)
    dict for {clock pins} $named {
        set own [lindex [at_mean_arrival $clock] end]
        foreach pin [dict keys $pins] {
            set gap 0.0
            foreach corner $corners {
                foreach named_time [rising_arrival $corner [get_pins $pin] $clock] \
                        own_time [rising_arrival $corner $own $clock] {
                    set gap [expr {max($gap, abs($named_time - $own_time))}]
                }
            }
            puts [format "REFERENCE %s %s %s %s %.6f" $mode $clock $pin [get_full_name $own] $gap]
        }
    }
}

# RESOLVED SDC
# Every collection and helper result is written as plain names and numbers.
if {[info exists ::env(SDC_OUT)]} {
    write_sdc -no_timestamp -digits 6 $::env(SDC_OUT)
}

if {$failed} {
    exit 1
}
puts "PASS $mode $::env(SDC_FILE) read and timed"
