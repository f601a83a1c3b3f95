# ARGUMENTS
# The partition LEF, the output folder, then MODE:SDC:TIMING_LOG for each mode.
lassign $argv lef out_dir
set mode_args [lrange $argv 2 end]

# PORTS
set ports {}
set file [open $lef]
set pin ""
while {[gets $file line] >= 0} {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
        set pin $name
    } elseif {$pin ne "" && [regexp {DIRECTION (INPUT|OUTPUT)} $line -> direction]} {
        dict set ports $pin direction [string tolower $direction]
    } elseif {$pin ne "" && [regexp {USE (POWER|GROUND)} $line]} {
        dict unset ports $pin
        set pin ""
    } elseif {[regexp {^  END } $line]} {
        set pin ""
    }
}
close $file
if {[dict size $ports] == 0} {
    puts stderr "FAIL no signal pins in $lef"
    exit 1
}

# SDC READER
# Each mode's constraints are run in an interpreter of their own whose SDC
# commands only record what they set. A command that is not known here stops
# the run, so nothing in the constraints is skipped unseen.
proc glob_of {pattern} {
    string map {[ \\[ ] \\]} $pattern
}

proc new_reader {} {
    set reader [interp create]
    foreach command [$reader eval {info commands}] {
        if {$command ni {set list lindex llength foreach if expr string proc return lappend dict info rename}} {
            catch {$reader hide $command}
        }
    }
    foreach command {get_ports get_clocks all_inputs all_outputs current_design create_clock
            set_clock_uncertainty set_case_analysis set_timing_derate set_driving_cell set_load
            set_input_delay set_output_delay set_max_delay set_false_path source at_mean_arrival
            all_registers} {
        $reader alias $command record_$command $reader
    }
    return $reader
}

proc record_get_ports {reader patterns} {
    set found {}
    foreach pattern $patterns {
        set matched [lsearch -all -inline [dict keys $::ports] [glob_of $pattern]]
        if {![llength $matched]} {
            error "get_ports $pattern matches no port"
        }
        lappend found {*}$matched
    }
    return $found
}
proc record_get_clocks {reader name} { return $name }
proc record_all_inputs {reader} { dict keys [dict filter $::ports script {name info} {expr {[dict get $info direction] eq "input"}}] }
proc record_all_outputs {reader} { dict keys [dict filter $::ports script {name info} {expr {[dict get $info direction] eq "output"}}] }
proc record_current_design {reader args} { return column_module }
proc record_at_mean_arrival {reader clock} { list -clock $clock -mean_arrival }

proc record_source {reader path} {
    if {[file tail $path] ne "sdc.tcl"} {
        error "source $path: only the clock-arrival helper may be sourced"
    }
}

proc record_create_clock {reader args} {
    set name [lindex $args [expr {[lsearch $args -name] + 1}]]
    set period [lindex $args [expr {[lsearch $args -period] + 1}]]
    dict set ::clocks $name period $period
    dict set ::clocks $name port [lindex $args end]
}

proc record_set_clock_uncertainty {reader side value clock} {
    dict set ::clocks $clock [string range $side 1 end] $value
}

proc record_set_case_analysis {reader value targets} {
    foreach port $targets {
        dict set ::budget $port constant $value
    }
}

proc record_set_timing_derate {reader args} {
    lappend ::derates $args
}

proc record_set_driving_cell {reader option cell targets} {
    foreach port $targets {
        dict set ::budget $port driver $cell
    }
}

proc record_set_load {reader value targets} {
    foreach port $targets {
        dict set ::budget $port load $value
    }
}

# set_input_delay and set_output_delay with -clock, an optional reference
# to the mean clock arrival, -max or -min or neither, the value and ports.
proc port_delay {kind arguments} {
    set targets [lindex $arguments end]
    set value [lindex $arguments end-1]
    set options [lrange $arguments 0 end-2]
    set clock [lindex $options [expr {[lsearch $options -clock] + 1}]]
    set reference [expr {"-mean_arrival" in $options ? "mean" : "edge"}]
    set sides {}
    foreach side {max min} {
        if {"-$side" in $options} {
            lappend sides $side
        }
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    foreach port $targets {
        dict set ::budget $port kind $kind
        dict set ::budget $port clock $clock
        dict set ::budget $port reference $reference
        foreach side $sides {
            dict set ::budget $port $side $value
        }
    }
}
proc record_set_input_delay {reader args} { port_delay input $args }
proc record_set_output_delay {reader args} { port_delay output $args }

# Port exceptions keep their other options as written. A collection of
# internal pins stays the command that finds it, because the budget file
# has to find the same pins on the partition's own netlist.
proc exception_options {arguments} {
    set at [lsearch $arguments -from]
    if {$at < 0} {
        error "exception without -from: $arguments"
    }
    list [lindex $arguments $at+1] [lreplace $arguments $at $at+1]
}

proc record_all_registers {reader args} {
    return "\[all_registers $args\]"
}

proc record_set_max_delay {reader value args} {
    lassign [exception_options $args] ports options
    foreach port $ports {
        dict set ::budget $port path_bound [list $value $options]
    }
}

proc record_set_false_path {reader args} {
    lassign [exception_options $args] ports options
    if {"-hold" ni $options} {
        error "set_false_path $args: only hold checks from a port are expected"
    }
    foreach port $ports {
        dict set ::budget $port no_hold $options
    }
}

# MEAN CLOCK ARRIVAL
# The partition's own timing run prints the mean arrival at its registers for
# each corner; the budgets are counted from it.
proc mean_arrivals {log mode} {
    set file [open $log]
    set text [read $file]
    close $file
    set found {}
    foreach corner {slow fast} {
        if {![regexp "FIGURE $mode $corner clock insertion min \\S+ mean (\\S+)" $text -> mean]} {
            error "no mean clock arrival for $mode $corner in $log"
        }
        dict set found $corner $mean
    }
    return $found
}

# BUDGET SDC WRITER
proc write_budget_sdc {path mode library source mean} {
    set out [open $path w]
    puts $out "# Port budgets of column_module in $mode mode at $library, written by"
    puts $out "# scripts/handoff/budgets.tcl from $source. Regenerated by make handoff."
    puts $out ""
    puts $out "# CLOCKS"
    dict for {clock info} $::clocks {
        puts $out "create_clock -name $clock -period [dict get $info period] \[get_ports [dict get $info port]\]"
        foreach side {setup hold} {
            if {[dict exists $info $side]} {
                puts $out "set_clock_uncertainty -$side [dict get $info $side] \[get_clocks $clock\]"
            }
        }
    }
    puts $out ""
    puts $out "# MODE"
    dict for {port entry} $::budget {
        if {[dict get $entry role] eq "constant"} {
            puts $out "set_case_analysis [dict get $entry constant] \[get_ports $port\]"
        }
    }
    puts $out ""
    puts $out "# DERATES"
    foreach derate $::derates {
        puts $out "set_timing_derate $derate"
    }
    puts $out ""
    puts $out "# PORTS"
    puts $out "# Delays count from the clock edge at the partition's clock pin. Budgets"
    puts $out "# given from the mean register clock arrival have the routed partition's"
    puts $out "# mean at $library ($mean ns) added to inputs and taken from outputs."
    dict for {port entry} $::budget {
        set role [dict get $entry role]
        if {$role ni {data reset}} {
            continue
        }
        set target "\[get_ports [list $port]\]"
        set sign 0
        if {[dict get $entry reference] eq "mean"} {
            set sign [expr {[dict get $entry kind] eq "input" ? 1 : -1}]
        }
        if {[dict get $entry kind] eq "input"} {
            set command set_input_delay
            puts $out "set_driving_cell -lib_cell [dict get $entry driver] $target"
        } else {
            set command set_output_delay
            puts $out "set_load [dict get $entry load] $target"
        }
        foreach side {max min} {
            set value [expr {[dict get $entry $side] + $sign * $mean}]
            puts $out [format "%s -clock %s -%s %.3f %s" $command [dict get $entry clock] $side $value $target]
        }
        if {$role eq "reset"} {
            lassign [dict get $entry path_bound] bound options
            puts $out "set_max_delay $bound -from $target [join $options]"
        }
        if {[dict exists $entry no_hold]} {
            puts $out "set_false_path -from $target [join [dict get $entry no_hold]]"
        }
    }
    close $out
}

# BUDGETS PER MODE
set failed 0
set table {}
foreach mode_arg $mode_args {
    lassign [split $mode_arg :] mode sdc log
    set ::clocks {}
    set ::budget {}
    set ::derates {}
    set reader [new_reader]
    if {[catch {
        set file [open $sdc]
        set text [read $file]
        close $file
        $reader eval $text
    } message]} {
        puts stderr "FAIL $mode: $sdc: $message"
        exit 1
    }
    interp delete $reader
    set arrival [mean_arrivals $log $mode]

    # Every port must be a clock, a constant of the mode or have both delays,
    # a driver or load, and a clock that the constraints create.
    set clock_ports [lmap {name info} $::clocks { dict get $info port }]
    dict for {port info} $::ports {
        set direction [dict get $info direction]
        if {$port in $clock_ports} {
            dict set ::budget $port role clock
            continue
        }
        set entry [expr {[dict exists $::budget $port] ? [dict get $::budget $port] : {}}]
        if {[dict exists $entry constant]} {
            dict set ::budget $port role constant
            continue
        }
        set missing {}
        foreach key {kind max min} {
            if {![dict exists $entry $key]} {
                lappend missing $key
            }
        }
        if {[dict exists $entry kind] && [dict get $entry kind] ne $direction} {
            lappend missing "$direction delay"
        }
        if {[dict exists $entry clock] && ![dict exists $::clocks [dict get $entry clock]]} {
            lappend missing "clock [dict get $entry clock]"
        }
        set electrical [expr {$direction eq "input" ? "driver" : "load"}]
        if {![dict exists $entry $electrical]} {
            lappend missing $electrical
        }
        if {[llength $missing]} {
            puts "FAIL $mode $port: no [join $missing {, }]"
            set failed 1
            continue
        }
        dict set ::budget $port role [expr {[dict exists $entry path_bound] ? "reset" : "data"}]
    }
    if {$failed} {
        continue
    }

    # BUDGET SDC
    # One file per mode and corner, because the mean clock arrival that the
    # budgets count from is three times longer at ss than at ff.
    foreach {corner library} {slow ss_100C_1v60 fast ff_n40C_1v95} {
        write_budget_sdc [file join $out_dir column_module.budget.$mode.$library.sdc] \
            $mode $library [file tail $sdc] [dict get $arrival $corner]
    }

    # PORT LIST
    # Budgets from the mean clock arrival, one port a line, for the check of
    # the partition's placements in the flat design.
    set list_out [open [file join $out_dir column_module.budget.$mode.txt] w]
    dict for {port entry} $::budget {
        if {[dict get $entry role] eq "data" && [dict get $entry reference] eq "mean"} {
            set clock [dict get $::clocks [dict get $entry clock]]
            puts $list_out [list $port [dict get $entry kind] [dict get $entry clock] [dict get $clock period] \
                [dict get $entry max] [dict get $entry min] [dict get $clock setup] [dict get $clock hold]]
        }
    }
    close $list_out

    # TABLE ROWS
    # Ports of one bus share a row when their budgets are equal.
    dict for {port entry} $::budget {
        set bus [regsub {\[\d+\]$} $port ""]
        set role [dict get $entry role]
        set direction [dict get $::ports $port direction]
        if {$role in {data reset}} {
            set clock [dict get $entry clock]
            set period [dict get $::clocks $clock period]
            set max [dict get $entry max]
            set outside [expr {$role eq "reset" ? 0.0 : 100.0 * $max / $period}]
            set row [list $direction $role $clock $period $max [dict get $entry min] $outside \
                [expr {$direction eq "input" ? [dict get $entry driver] : [dict get $entry load]}] \
                [expr {[dict exists $entry path_bound] ? [lindex [dict get $entry path_bound] 0] : ""}]]
        } elseif {$role eq "constant"} {
            set row [list $direction $role "" "" "" "" "" "" [dict get $entry constant]]
        } else {
            set clock [lindex [dict keys [dict filter $::clocks script {name info} {expr {[dict get $info port] eq $port}}]] 0]
            set row [list $direction $role $clock [dict get $::clocks $clock period] "" "" "" "" ""]
        }
        dict lappend table $bus [list $mode $row]
    }
    puts "PASS $mode: [dict size $::budget] ports budgeted, mean clock arrival [dict get $arrival slow] ns slow, [dict get $arrival fast] ns fast"
}
if {$failed} {
    exit 1
}

# BUDGET TABLE
# One row per bus, with both modes side by side.
proc share {row} {
    lassign $row direction role clock period max min outside
    if {$role eq "data"} {
        return [format "%s / %s, %.0f%% / %.0f%%" $max $min $outside [expr {100.0 - $outside}]]
    }
    if {$role eq "reset"} {
        return [format "%s at the pin, %s over the path" $max [lindex $row 8]]
    }
    if {$role eq "constant"} {
        return "held at [lindex $row 8]"
    }
    return "$clock, $period ns"
}

set rst [open [file join $out_dir budgets.rst] w]
puts $rst ".. list-table::"
puts $rst "   :header-rows: 1"
puts $rst ""
puts $rst "   * - port"
puts $rst "     - bits"
puts $rst "     - direction"
set modes [lmap mode_arg $mode_args { lindex [split $mode_arg :] 0 }]
foreach mode $modes {
    puts $rst "     - $mode: max / min from the mean clock arrival (ns), outside / inside"
}
puts $rst "     - driver or load"
foreach bus [lsort -dictionary [dict keys $table]] {
    set entries [dict get $table $bus]
    set bits [expr {[llength $entries] / [llength $modes]}]
    set cells {}
    set electrical ""
    foreach mode $modes {
        set rows [lsort -unique [lmap entry $entries { if {[lindex $entry 0] ne $mode} continue; lindex $entry 1 }]]
        if {[llength $rows] != 1} {
            puts "FAIL $bus: its bits have different budgets in $mode mode"
            exit 1
        }
        set row [lindex $rows 0]
        lappend cells [share $row]
        if {[lindex $row 1] in {data reset}} {
            set electrical [expr {[lindex $row 0] eq "input" ? [lindex $row 7] : "[lindex $row 7] pF"}]
        }
    }
    puts $rst "   * - ``$bus``"
    puts $rst "     - $bits"
    puts $rst "     - [lindex $row 0]"
    foreach cell $cells {
        puts $rst "     - $cell"
    }
    puts $rst "     - [expr {$electrical eq "" ? "" : "``$electrical``"}]"
}
close $rst
puts "PASS budget table: [dict size $table] buses"
