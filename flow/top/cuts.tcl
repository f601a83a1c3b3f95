source [file join [file dirname [info script]] outline.tcl]
read_db $::env(TOP_RESULTS)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NET BOXES
proc net_box {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} { return {} }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

set boxes {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set box [net_box $net]
    if {$box ne {}} { lappend boxes $box }
}

# CUTS
# A net whose pins all lie between the bottom of the south spine and the top
# of the north spine, and on both sides of a cut between partitions, must
# cross that cut in a spine. Nets below the partitions' top edge use the
# south spine, the others the north spine. The links between neighbours
# cross in the channel and are left out.
set spines [list \
    south [expr {$core_y}] [expr {$column_y}] \
    north [expr {$column_top}] [expr {$second_row_y}]]
for {set i 0} {$i < 3} {incr i} {
    set west_edge [expr {[lindex $column_x $i] + $column_width}]
    set east_edge [lindex $column_x [expr {$i + 1}]]
    set cut [expr {($west_edge + $east_edge) / 2}]
    set south 0
    set north 0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 >= $cut * $dbu || $x1 <= $cut * $dbu} continue
        if {$y1 > $second_row_y * $dbu} continue
        if {$x0 >= ($west_edge - 1) * $dbu && $x1 <= ($east_edge + 1) * $dbu} continue
        if {$y1 <= ($column_top - 2.72) * $dbu} { incr south } else { incr north }
    }
    foreach {name bottom top} $spines {
        set height [expr {$top - $bottom}]
        set tracks1 [expr {int($height / 0.34)}]
        set tracks3 [expr {int($height / 0.68)}]
        set count [set $name]
        puts [format "cut %d|%d %s spine %.1f um: %d nets, met1 %d and met3 %d tracks" \
            $i [expr {$i + 1}] $name $height $count $tracks1 $tracks3]
    }
}
