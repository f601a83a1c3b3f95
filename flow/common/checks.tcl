source [file dirname [info script]]/open_placed.tcl
set block [ord::get_db_block]
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            if {[incr open_supplies] <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
if {$open_supplies == 0} {
    puts "PASS every supply pin is on its supply net"
}

# MACROS
# A macro must be fixed, inside the core and in one of the four upright
# orientations, so that its pins stay on their routing grid.
set core [$block getCoreArea]
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro [$inst getName] is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro [$inst getName] is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] lies outside the core"
    }
}
puts "PASS $macros macros checked"

# CONSTRAINTS THAT MATCH NOTHING
# Each object query of the constraints must match something for every
# pattern it is given, or the constraint it feeds is silently lost.
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command ::strict_original_$command
    proc $command {args} [format {
        if {"-of_objects" ni $args && "-quiet" ni $args} {
            set options [lrange $args 0 end-1]
            foreach pattern [lindex $args end] {
                if {![llength [::strict_original_%1$s -quiet {*}$options $pattern]]} {
                    error "%1$s $pattern matches nothing"
                }
            }
        }
        return [::strict_original_%1$s {*}$args]
    } $command]
}
if {[catch {read_sdc $env(CHECK_SDC)} message]} {
    fail "constraints $env(CHECK_SDC): $message"
} else {
    puts "PASS every query of $env(CHECK_SDC) matches"
}

# UNCONSTRAINED ENDPOINTS AND CHECK_SETUP
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Spare flops have their clock tied, so their clock pins are unclocked and
# their inputs unconstrained. Pins of spare flops are left out of those two
# warnings. Every other warning, pin or line fails.
with_output_to_variable setup_text {check_setup -verbose}
set spare_warning {^There (is|are) \d+ (unclocked register/latch pins?|unconstrained endpoints?)\.$}
set warning ""
set spare_pins 0
set faults 0
foreach line [split $setup_text \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {^Warning: (.*)$} $line -> warning]} {
        if {![regexp $spare_warning $warning]} {
            fail "check_setup: $warning"
            incr faults
        }
        continue
    }
    if {$warning eq "" || ![regexp {^\s+(\S+)$} $line -> pin]} {
        fail "check_setup printed an unexpected line: [string range $line 0 200]"
        incr faults
        continue
    }
    if {[regexp $spare_warning $warning]
            && [regexp {^(spare_.+_[0-9]+_(sdfrtp_1|sdfstp_1))/[A-Z_]+$} $pin -> inst kind]
            && [get_property [get_cells $inst] ref_name] eq "sky130_fd_sc_hd__$kind"} {
        incr spare_pins
        continue
    }
    if {[incr faults] <= 10} {
        fail "check_setup: $pin in '$warning'"
    }
}
puts "SPARES $spare_pins spare flop pins left out of check_setup"
if {$faults == 0} {
    puts "PASS check_setup is clean"
}

# PLACED TIMING
foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "FIGURE %s setup worst slack %.3f ns, hold worst slack %.3f ns" $corner $setup $hold]
}
puts [format "FIGURE setup total negative slack %.3f ns" [total_negative_slack -max]]
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}

if {$failures > 0} {
    puts "FAIL $failures checks failed"
    exit 1
}
puts "PASS all flow checks"
