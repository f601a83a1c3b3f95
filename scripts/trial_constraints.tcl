# Arguments: core period in ns, committed SDC, generated SDC
lassign $argv period source target
if {![string is double -strict $period] || $period <= 0} {
    puts stderr "FAIL trial constraints: '$period' is no period"
    exit 1
}
set file [open $source]
set text [read $file]
close $file
set name [file tail $source]

proc fail {message} {
    global name
    puts stderr "FAIL trial constraints $name: $message"
    exit 1
}

# The committed core period of this mode, or none where core_clk runs at the
# shift period.
proc core_period {text} {
    if {![regexp {create_clock -name core_clk -period ([0-9.]+)} $text -> value]} {
        fail "no core_clk"
    }
    return $value
}

# RULES
# Every figure below is checked against the committed file first, so that a
# changed SDC stops the generator instead of giving a wrong trial.
set committed_period 10.416
set picoseconds [expr {round($period * 1000)}]
set committed_picoseconds [expr {round($committed_period * 1000)}]

# Setup uncertainty: 3% of the period, rounded up to the picosecond.
proc uncertainty {ps} {
    return [format %.3f [expr {((3 * $ps + 99) / 100) / 1000.0}]]
}

# Partition port budgets, counted outside the partition in steps of 0.1 ns:
# data ports leave at least 30% of the period inside, scan ports give the top
# at least three quarters of it.
proc data_budget {ps} {
    return [format %.1f [expr {((7 * $ps) / 1000) / 10.0}]]
}
proc scan_budget {ps} {
    return [format %.1f [expr {((75 * $ps + 9999) / 10000) / 10.0}]]
}

set functional [string match *.func.sdc $name]
if {$functional} {
    if {[core_period $text] != $committed_period} {
        fail "core_clk period [core_period $text], expected $committed_period"
    }
    set count [regsub {(create_clock -name core_clk -period )[0-9.]+} $text "\\1$period" text]
    if {$count != 1} {
        fail "$count core_clk definitions"
    }
    set pattern {(set_clock_uncertainty -setup )([0-9.]+)( \[get_clocks core_clk\])}
    if {![regexp $pattern $text -> - value]} {
        fail "no setup uncertainty on core_clk"
    }
    if {$value ne [uncertainty $committed_picoseconds]} {
        fail "setup uncertainty $value is not 3% of $committed_period"
    }
    regsub $pattern $text "\\1[uncertainty $picoseconds]\\3" text
}

# Crossing and reset bounds: one core period in every mode.
set bounds [regexp -all -inline {set_max_delay ([0-9.]+)} $text]
foreach {- value} $bounds {
    if {$value != $committed_period} {
        fail "set_max_delay $value is not one core period"
    }
}
regsub -all {(set_max_delay )[0-9.]+} $text "\\1$period" text

if {$name eq "column_module.func.sdc"} {
    foreach {group budget} {data data_budget scan scan_budget} {
        set pattern "(-max )(\[0-9.\]+)( \\\$${group}_(in|out)puts)"
        set values [regexp -all -inline $pattern $text]
        if {[llength $values] != 10} {
            fail "expected an input and an output budget on the $group ports"
        }
        foreach {- - value - -} $values {
            if {$value ne [$budget $committed_picoseconds]} {
                fail "$group budget $value is not derived from $committed_period"
            }
        }
        regsub -all $pattern $text "\\1[$budget $picoseconds]\\3" text
    }
}

# No committed period may remain in a functional file.
if {$functional && $period != $committed_period && [string first $committed_period $text] >= 0} {
    fail "$committed_period is still in the generated file"
}

file mkdir [file dirname $target]
set file [open $target w]
puts -nonewline $file $text
close $file
puts [format "%s: core_clk %s, %d bounds at one period" $name \
    [expr {$functional ? "$period ns" : "shift period"}] [expr {[llength $bounds] / 2}]]
