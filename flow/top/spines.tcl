# SPINE OVERFLOW
# Sums the global router's last congestion report by band: the south spine
# below the partitions, the north spine between them and the second SRAM
# row, the front-end channel between the SRAM rows, and the rest of the die.
source [file join [file dirname [info script]] outline.tcl]
lassign $argv report log

# The router writes no report when no edge is over capacity. A missing
# report counts as none only behind a log of the finished stage.
set file [open $log]
set log_text [read $file]
close $file
if {![regexp {write_db \S+/5_1_grt\.odb} $log_text]} {
    puts "FAIL spines: $log does not show a finished global route"
    exit 1
}
set text ""
if {[file exists $report]} {
    set file [open $report]
    set text [read $file]
    close $file
}

set bands [list \
    south $core_y $column_y \
    north $column_top $second_row_y \
    channel $second_row_top $first_row_y]
set totals {south 0 north 0 channel 0 other 0}
set edges {south 0 north 0 channel 0 other 0}
set pattern {congestion:([0-9]+)\s+bbox = \([0-9.]+, ([0-9.]+)\) - \([0-9.]+, ([0-9.]+)\)}
foreach {-> excess y0 y1} [regexp -all -inline $pattern $text] {
    set middle [expr {($y0 + $y1) / 2}]
    set band other
    foreach {name bottom top} $bands {
        if {$middle >= $bottom && $middle <= $top} {
            set band $name
        }
    }
    dict incr totals $band $excess
    dict incr edges $band
}
set listed [regexp -all {violation type:} $text]
set read [::tcl::mathop::+ {*}[dict values $edges]]
if {$listed != $read} {
    puts "FAIL spines: $listed edges listed in $report, $read read"
    exit 1
}
foreach band {south north channel other} {
    puts [format "overflow %s: %d tracks on %d gcell edges" $band [dict get $totals $band] [dict get $edges $band]]
}
