# SPINE OVERFLOW
# Sums the global router's congestion report by band: the south spine below
# the partitions, the north spine between them and the second SRAM row, and
# the rest of the die.
source [file join [file dirname [info script]] outline.tcl]
set report [lindex $argv 0]
set south_bottom $core_y
set south_top $column_y
set north_bottom $column_top
set north_top $second_row_y
set file [open $report]
set text [read $file]
close $file
set totals {south 0 north 0 other 0}
set edges {south 0 north 0 other 0}
foreach {-> excess y0 y1} [regexp -all -inline {congestion:([0-9]+)\s+bbox = \([0-9.]+, ([0-9.]+)\) - \([0-9.]+, ([0-9.]+)\)} $text] {
    set middle [expr {($y0 + $y1) / 2}]
    set band other
    if {$middle >= $south_bottom && $middle <= $south_top} {
        set band south
    } elseif {$middle >= $north_bottom && $middle <= $north_top} {
        set band north
    }
    dict incr totals $band $excess
    dict incr edges $band
}
foreach band {south north other} {
    puts [format "overflow %s: %d tracks on %d gcell edges" $band [dict get $totals $band] [dict get $edges $band]]
}
