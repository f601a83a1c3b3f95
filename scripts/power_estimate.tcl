# LIBRARIES AND DATABASE
# Typical corner, as sign-off reports power.
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_DB)
set stage [file rootname [file tail $::env(POWER_DB)]]

# CONSTRAINTS
# The functional constraints define the clock, whose activity then reaches
# every pin of the tree that the workload does not name. Before the tree the
# clock stays ideal.
set ::clock_tree_built [expr {![string match 3_* $stage]}]
foreach sdc $::env(POWER_SDC) {
    read_sdc $sdc
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
# placement or global_routing estimates the wires. A SPEF file is read as it
# is, which serves only to compare the estimate with extraction.
set parasitics $::env(POWER_PARASITICS)
if {$parasitics in {placement global_routing}} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -$parasitics
} else {
    read_spef $parasitics
}

# WORKLOAD ACTIVITY
set activity $::env(POWER_ACTIVITY)
if {![file isfile $activity] || ![file size $activity]} {
    puts "FAIL $stage: no activity in '$activity'"
    exit 1
}
if {[file extension $activity] eq ".vcd"} {
    # A trace of the workload on this very netlist names every pin of the
    # level under the bench's instance. Pins on the clock network take the
    # clock of the constraints.
    set scope $::env(POWER_SCOPE)
    if {$scope eq ""} {
        puts "FAIL $stage: no POWER_SCOPE for the trace $activity"
        exit 1
    }
    read_vcd -scope $scope $activity
    set origins {}
    foreach pin [get_pins -hierarchical *] {
        dict incr origins [lindex [get_property $pin activity] 2]
    }
    set total [tcl::mathop::+ 0 {*}[dict values $origins]]
    set clocked [expr {[dict exists $origins clock] ? [dict get $origins clock] : 0}]
    set traced [expr {[dict exists $origins vcd] ? [dict get $origins vcd] : 0}]
    set share [expr {100.0 * $traced / max(1, $total - $clocked)}]
    puts [format "NOTE %s: workload trace at %s on %d of %d pins (%.1f%%), %d pins on the clock" \
        $stage $scope $traced [expr {$total - $clocked}] $share $clocked]
    # Below 95% the trace does not belong to this netlist or scope.
    if {$share < 95.0} {
        puts "FAIL $stage: the trace $activity gives only $traced pins their activity ($origins)"
        exit 1
    }
} else {
    # Sign-off's activity file holds one entry per pin of the routed netlist
    # it simulated, as transitions per second and duty, under the pin's name
    # with '.' as the divider. With POWER_MATCH=all, as on the very netlist
    # that was simulated, every pin takes its entry but the pins of clock
    # buffers, which the tree renames at every build. With POWER_MATCH=rtl,
    # for a new netlist, only cells named from the RTL (registers, gates and
    # macros with a hierarchical name) and ports take theirs, because cells
    # that synthesis numbers (_12345_) or the flow adds are renamed at every
    # run and a name that matches can be another cell. The other pins, and
    # there every pin of the clock network, take the activity that the timer
    # derives: the clock's from the constraints, passed through each clock
    # gate by its enable.
    set match $::env(POWER_MATCH)
    if {$match ni {all rtl}} {
        puts "FAIL POWER_MATCH must be all or rtl, not '$match'"
        exit 1
    }
    namespace eval ::workload {}
    set file [open $::env(POWER_ACTIVITY)]
    set entries 0
    while {[gets $file line] >= 0} {
        if {[string match {set "::so::activity(*} $line]} {
            namespace eval ::workload [string map {::so:: ::workload::} $line]
            incr entries
        }
    }
    close $file
    if {!$entries} {
        puts "FAIL $::env(POWER_ACTIVITY): no activity entry read"
        exit 1
    }

    set generated {^(_[0-9]+_|clkbuf_|clkload|hold|rebuffer|split|place|wire|input|output|port_buffer|sram_clock|ANTENNA|PHY|TAP|FILLER)}
    set groups {}
    set matched 0
    set taken 0
    set derived 0
    foreach pin [get_pins -hierarchical *] {
        set inst [get_cells -of_objects $pin]
        set cell [get_lib_cells -of_objects $inst]
        set clocked [llength [get_property $pin clocks]]
        if {$match eq "all"} {
            set skip [expr {$clocked && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
        } else {
            set skip [expr {$clocked || [regexp $generated [get_full_name $inst]]}]
        }
        if {$skip} {
            incr derived
            continue
        }
        incr taken
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists ::workload::activity($name)]} {
            lassign $::workload::activity($name) density duty
            dict lappend groups [list [expr {$density * 1e-9}] $duty] $pin
            incr matched
        }
    }
    dict for {key pins} $groups {
        lassign $key density duty
        set_power_activity -pins $pins -density $density -duty $duty
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[info exists ::workload::activity($name)] && [get_property $port direction] eq "input"
                && ![llength [get_property $port clocks]]} {
            lassign $::workload::activity($name) density duty
            set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
        }
    }
    puts [format "NOTE %s: workload activity (names: %s) on %d of %d pins (%.1f%%), %d pins derived" \
        $stage $match $matched $taken [expr {100.0 * $matched / max(1, $taken)}] $derived]
}

# MACROS
# Sign-off adds a fixed figure per macro instance (POWER_MACRO_MW, pairs of
# master and mW): a hardened partition counts at its own run's power, and an
# SRAM gets its supply allowance on top of its Liberty power.
set added 0.0
foreach {master milliwatts} $::env(POWER_MACRO_MW) {
    if {![string is double -strict $milliwatts]} {
        puts "FAIL $stage: no power figure for $master in '$::env(POWER_MACRO_MW)'"
        exit 1
    }
    set count [llength [get_cells -quiet -hierarchical -filter "ref_name == $master"]]
    if {!$count} {
        puts "FAIL $stage: no instance of $master for its added power"
        exit 1
    }
    puts [format "NOTE %s: %d x %s at %.2f mW added" $stage $count $master $milliwatts]
    set added [expr {$added + $count * $milliwatts}]
}

# POWER
# The JSON reports are flat: groups as "Name": {...}, instances as
# {"name": "...", ...}. The total of each is read by pattern.
proc totals {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set pattern {"([A-Za-z]+)": \{[^{}]*"total": ([-0-9.e+]+)}
    if {[string match {\[*} [string trim $text]]} {
        set pattern {"name": "([^"]+)"[^{}]*"total": ([-0-9.e+]+)}
    }
    set result {}
    foreach {all name total} [regexp -all -inline $pattern $text] {
        dict set result $name [expr {1e3 * $total}]
    }
    return $result
}
report_power
set report_dir $::env(POWER_DIR)
report_power -digits 6 -format json > $report_dir/$stage.power.json
set groups [totals $report_dir/$stage.power.json]
foreach group {Clock Sequential Combinational Macro Total} {
    if {![dict exists $groups $group]} {
        puts "FAIL $stage: no $group row in the power report"
        exit 1
    }
}
set clock [dict get $groups Clock]
set sequential [dict get $groups Sequential]
set combinational [dict get $groups Combinational]
set macro [expr {[dict get $groups Macro] + $added}]
set total [expr {[dict get $groups Total] + $added}]
puts [format "FIGURE %s power estimate %.2f mW: clock %.2f, sequential %.2f, combinational %.2f, macro %.2f (%s parasitics)" \
    $stage $total $clock $sequential $combinational $macro $parasitics]

# CLOCK CELLS
# Tree cells and gates by master, with the sinks behind them, to compare trees.
set cells {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
        lappend cells [get_cells -of_objects $pin]
    }
}
set masters {}
set power {}
if {[llength $cells]} {
    report_power -instances $cells -digits 6 -format json > $report_dir/$stage.clock_cells.json
    dict for {name milliwatts} [totals $report_dir/$stage.clock_cells.json] {
        set master [get_property [get_cells $name] ref_name]
        dict incr masters $master
        if {[dict exists $power $master]} {
            set milliwatts [expr {[dict get $power $master] + $milliwatts}]
        }
        dict set power $master $milliwatts
    }
}
foreach master [lsort [dict keys $masters]] {
    puts [format "CELLS %s %-36s %5d %8.3f mW" $stage $master [dict get $masters $master] [dict get $power $master]]
}
set sinks [llength [all_registers -clock_pins -edge_triggered]]
puts [format "FIGURE %s clock cells %d, %d register clock pins" $stage [llength $cells] $sinks]

# CLOCK PIN SLEW
# Sign-off holds register clock pins to 150 ps at this corner, on extracted
# wires, so a larger leaf cluster must keep clear of it here.
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "FIGURE %s clock pin slew %.1f ps at %s (typical)" $stage [expr {1e3 * $worst_slew}] $worst_pin]
