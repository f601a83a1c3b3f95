# ARGUMENTS
# Tolerance in ns, then the logs of the session with the original
# constraints and of the one with the resolved SDC. With 'reference', the
# resolved log must report the arrival gap between the router's reference
# registers and the session's own, and the gap is allowed on top.
lassign $argv tolerance original_log resolved_log reference

proc slack_lines {log} {
    set figures {}
    set file [open $log]
    foreach line [split [read $file] \n] {
        if {[regexp {^SLACK (\S+) (\S+) (\S+) (\S+) (\d+)$} $line -> mode corner check worst count]} {
            dict set figures "$mode $corner $check" [list $worst $count]
        }
    }
    close $file
    return $figures
}

set original [slack_lines $original_log]
set resolved [slack_lines $resolved_log]
if {![dict size $original]} {
    puts "FAIL no slack figures in $original_log"
    exit 1
}

# REFERENCE GAP
set gap 0.0
if {$reference eq "reference"} {
    set gaps 0
    set file [open $resolved_log]
    foreach line [split [read $file] \n] {
        if {[string match "REFERENCE *" $line]} {
            if {[llength $line] != 6 || ![string is double -strict [lindex $line 5]]} {
                puts "FAIL unreadable line in $resolved_log: $line"
                exit 1
            }
            set gap [expr {max($gap, [lindex $line 5])}]
            incr gaps
        }
    }
    close $file
    if {!$gaps} {
        puts "FAIL no reference gap in $resolved_log"
        exit 1
    }
    puts [format "FIGURE reference registers %.4f ns apart at most, over %d" $gap $gaps]
} elseif {$reference ne ""} {
    puts "FAIL unknown argument $reference"
    exit 1
}
set tolerance [expr {$tolerance + $gap}]

# WORST SLACK AND ENDPOINTS
set failed 0
dict for {key figure} $original {
    lassign $figure worst count
    if {![dict exists $resolved $key]} {
        puts "FAIL $key: no figure in $resolved_log"
        set failed 1
        continue
    }
    lassign [dict get $resolved $key] resolved_worst resolved_count
    set gap [expr {$resolved_worst - $worst}]
    puts [format "FIGURE %s worst slack %.4f ns original, %.4f ns resolved (%+.4f), %d and %d endpoints" \
        $key $worst $resolved_worst $gap $count $resolved_count]
    if {abs($gap) > $tolerance || $count != $resolved_count} {
        puts "FAIL $key: the resolved SDC does not time as its constraints"
        set failed 1
    }
}
if {$failed} {
    exit 1
}
puts [format "PASS %s within %.4f ns of %s" [file tail $resolved_log] $tolerance [file tail $original_log]]
