# SPARE FLOPS HELD BESIDE THEIR LEAVES
# Legalization can push a spare flop out of the change stage's clock reach
# from every free-running flop, in a crowded area. Such a flop is put in the
# row next to the nearest free-running flop of its cluster's first clock and
# legalized again. Each spare flop and the flop that it is counted against
# are then made FIRM, so that the legalization after the tree leaves them.
source [file join [file dirname [info script]] spares.tcl]
source $::spare_plan_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
lassign [$row getOrigin] grid_x grid_y
set core [$block getCoreArea]

# A few um are kept back for the moves of later legalization.
set pull_reach [expr {($::spare_clock_reach - 4.0) * $dbu}]
set hold_reach [expr {$::spare_clock_reach * $dbu}]

proc spare_nearest {pins x y} {
    set best ""
    foreach pin $pins {
        set distance [expr {abs([lindex $pin 0] - $x) + abs([lindex $pin 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [lindex $pin 2]]
        }
    }
    return $best
}

proc spare_flops_of {cluster} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_${cluster}_* [$inst getName]] && [string match *__sdf* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

for {set pass 1} {$pass <= 3} {incr pass} {
    set ::spare_free_pins {}
    set moved 0
    foreach entry $spare_plan {
        lassign $entry cluster kind clocks
        set clock_port [lindex $clocks 0]
        if {![dict exists $::spare_free_pins $clock_port]} {
            dict set ::spare_free_pins $clock_port [spare_free_running_pins $clock_port]
        }
        set free [dict get $::spare_free_pins $clock_port]
        foreach flop [spare_flops_of $cluster] {
            lassign [[$flop findITerm CLK] getAvgXY] found x y
            lassign [spare_nearest $free $x $y] distance target
            if {$distance <= $pull_reach} {
                continue
            }
            lassign [$target getLocation] target_x target_y
            set line [expr {($target_y - $grid_y) / $row_height + 1}]
            if {$grid_y + ($line + 1) * $row_height > [$core yMax]} {
                set line [expr {$line - 2}]
            }
            set new_x [expr {$grid_x + (($target_x - $grid_x) / $site_width) * $site_width}]
            set new_x [expr {max([$core xMin], min($new_x, [$core xMax] - [[$flop getMaster] getWidth]))}]
            $flop setLocation $new_x [expr {$grid_y + $line * $row_height}]
            $flop setPlacementStatus PLACED
            puts [format "spare hold: pass %d moves %s from %.1f um to beside %s" $pass [$flop getName] \
                [expr {double($distance) / $dbu}] [$target getName]]
            incr moved
        }
    }
    if {$moved == 0} {
        break
    }
    detailed_placement
}

# HOLD
set held 0
set farthest 0.0
foreach entry $spare_plan {
    lassign $entry cluster kind clocks
    set free [dict get $::spare_free_pins [lindex $clocks 0]]
    foreach flop [spare_flops_of $cluster] {
        lassign [[$flop findITerm CLK] getAvgXY] found x y
        lassign [spare_nearest $free $x $y] distance target
        if {$distance > $hold_reach} {
            error [format "spare hold: %s lies %.1f um from the nearest free-running flop" [$flop getName] \
                [expr {double($distance) / $dbu}]]
        }
        set farthest [expr {max($farthest, double($distance) / $dbu)}]
        $flop setPlacementStatus FIRM
        $target setPlacementStatus FIRM
        incr held
    }
}
check_placement
puts [format "spare hold: %d spare flops and their nearest flops held, farthest %.1f um" $held $farthest]
