# Arguments: label, endpoint list of the synthesized partition
lassign $argv label list
source [file join [file dirname [info script]] trial_stages.tcl]

set stages {}
set read 0
set file [open $list]
while {[gets $file line] >= 0} {
    if {![regexp {^Endpoint (\S+), slack (-?[0-9.]+), from (\S+)$} $line -> end slack start]} {
        puts "FAIL $label: unread line in $list: $line"
        exit 1
    }
    incr read
    set stage [stage_of $end]
    if {!$stage} {
        continue
    }
    if {![dict exists $stages $stage]} {
        dict set stages $stage [dict create worst $slack start $start end $end failing 0]
    } elseif {$slack < [dict get $stages $stage worst]} {
        dict set stages $stage worst $slack
        dict set stages $stage start $start
        dict set stages $stage end $end
    }
    if {$slack < 0} {
        dict set stages $stage failing [expr {[dict get $stages $stage failing] + 1}]
    }
}
close $file

if {[dict size $stages] != 7} {
    puts "FAIL $label: $read endpoints, paths of [dict size $stages] message stages among them, not 7"
    exit 1
}
foreach stage [lsort -integer [dict keys $stages]] {
    puts [format "STAGE %s | %d | worst %.3f | failing %d | %s -> %s" $label $stage \
        [dict get $stages $stage worst] [dict get $stages $stage failing] \
        [dict get $stages $stage start] [dict get $stages $stage end]]
}
