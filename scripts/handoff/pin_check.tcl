# Compares every signal pin of the top's hand-off LEF with release 1.1's
# shapes in the pin table, and fails on any difference, missing or extra pin.
lassign $argv table_file lef_file
source $table_file

set lef [open $lef_file]
set name ""
while {[gets $lef line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN {
            set name [lindex $words 1]
        }
        USE {
            if {$name ne "" && [lindex $words 1] in {POWER GROUND}} {
                set name ""
            }
        }
        LAYER {
            if {$name ne ""} {
                set layer [lindex $words 1]
            }
        }
        RECT {
            if {$name ne ""} {
                lappend shapes($name) [list $layer {*}[lrange $words 1 4]]
            }
        }
        END {
            if {[lindex $words 1] eq $name} {
                set name ""
            }
        }
    }
}
close $lef

set failed 0
set compared 0
foreach {pin layer x1 y1 x2 y2} $release_pins {
    if {![info exists shapes($pin)]} {
        puts "FAIL pin $pin of release 1.1 is missing"
        incr failed
        continue
    }
    set want [list $layer $x1 $y1 $x2 $y2]
    if {[llength $shapes($pin)] != 1} {
        puts "FAIL pin $pin has [llength $shapes($pin)] shapes: $shapes($pin)"
        incr failed
    } else {
        set have [lindex $shapes($pin) 0]
        set same [expr {[lindex $have 0] eq $layer}]
        foreach a [lrange $have 1 4] b [lrange $want 1 4] {
            if {abs($a - $b) > 0.0005} {
                set same 0
            }
        }
        if {!$same} {
            puts "FAIL pin $pin is at $have, release 1.1 had $want"
            incr failed
        }
    }
    unset shapes($pin)
    incr compared
}
foreach pin [lsort [array names shapes]] {
    puts "FAIL pin $pin is not in release 1.1"
    incr failed
}

if {$compared == 0 || $compared != $release_pin_count} {
    puts "FAIL $compared pins compared, $release_pin_count in the table"
    exit 1
}
if {$failed} {
    puts "FAIL $failed pins differ from release 1.1"
    exit 1
}
puts "PASS $compared signal pins at release 1.1's shapes"
