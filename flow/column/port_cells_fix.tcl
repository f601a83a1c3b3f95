# PORT CELLS HELD AT THEIR PINS
# Once legal, the port cells are made FIRM, so that the clock tree's
# legalization and the repairs, which also move cells along late paths, leave
# them where they are. A cell that legalization put far from its pin stops
# the flow here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach 30.0

set farthest 0.0
set count 0
set record [open $::env(RESULTS_DIR)/port_cells.txt]
while {[gets $record line] >= 0} {
    lassign $line port pin_x pin_y name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "port cells: $name of $port is gone"
    }
    set box [$inst getBBox]
    set dx [expr {max(0, [$box xMin] - $pin_x, $pin_x - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - $pin_y, $pin_y - [$box yMax])}]
    set distance [expr {double($dx + $dy) / $dbu}]
    if {$distance > $reach} {
        error [format "port cells: %s of %s lies %.1f um from its pin" $name $port $distance]
    }
    set farthest [expr {max($farthest, $distance)}]
    $inst setPlacementStatus FIRM
    incr count
}
close $record
puts [format "port cells: %d cells held, the farthest %.1f um from its pin" $count $farthest]

set ::spare_plan_file [file join [file dirname [info script]] spare_plan.tcl]
source [file join [file dirname [info script]] .. common spare_hold.tcl]
