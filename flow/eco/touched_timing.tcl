# TIMING THROUGH THE TOUCHED NETS
# One mode and one corner per session, on the extracted parasitics of the
# changed top, with the change's own constraints.
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)
set block [ord::get_db_block]

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc worst {pin kind} {
    set paths [find_timing_paths -through $pin -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return -
    }
    set slack [get_property [lindex $paths 0] slack]
    return [format %.3f $slack]
}

# Paths through each touched net are found through its driver. Clock and tie
# nets carry no data path and read as a dash.
set touched [open $::env(ECO_TOUCHED)]
set negative {}
foreach line [split [read $touched] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    lassign [regexp -all -inline {\S+} $line] kind name
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "touched net $name is not in $::env(TIMING_DB)"
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [get_ports [$bterm getName]]
        }
    }
    if {$driver eq ""} {
        fail "touched net $name has no driver"
    }
    set setup [worst $driver max]
    set hold [worst $driver min]
    puts [format "SLACK %-6s %-5s %-9s %-60s setup %8s hold %8s" $mode $corner $kind $name $setup $hold]
    foreach slack [list $setup $hold] {
        if {$slack ne "-" && $slack < 0} {
            lappend negative $name
        }
    }
}
close $touched
if {[llength $negative]} {
    fail "paths through [lsort -unique $negative] miss timing in $mode at $corner"
}
