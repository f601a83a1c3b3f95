# PIN PLACEMENT
# Links sit on met3 at the west and east edges, all other groups on met2 at
# the north and south edges. O_right_* takes the y of I_left_* and I_right_*
# the y of O_left_*, so one column's outputs meet its east neighbour's inputs
# straight across the channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

set met2_pitch 0.46
set met3_pitch 0.68
set side_step [expr {4 * $met3_pitch}]
set top_step [expr {8 * $met2_pitch}]

# Ports of a group in bus order, control bits first.
proc group_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
        if {![llength $matched]} {
            error "pins: no port matches $pattern"
        }
        lappend names {*}$matched
    }
    return $names
}

proc snap {value pitch} {
    expr {round(($value - $pitch / 2) / $pitch) * $pitch + $pitch / 2}
}

# EAST AND WEST LINKS
set inward [group_ports {I_left_valid I_left_row* I_left_msg*}]
set outward [group_ports {O_left_valid O_left_row* O_left_msg*}]
set east_out [group_ports {O_right_valid O_right_row* O_right_msg*}]
set east_in [group_ports {I_right_valid I_right_row* I_right_msg*}]

set link_span [expr {($side_step * ([llength $inward] + [llength $outward]))}]
set y [snap [expr {($height + $link_span) / 2}] $met3_pitch]
foreach west $inward east $east_out {
    place_pin -pin_name $west -layer met3 -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $east -layer met3 -location [list $width $y] -force_to_die_boundary
    set y [expr {$y - $side_step}]
}
foreach west $outward east $east_in {
    place_pin -pin_name $west -layer met3 -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $east -layer met3 -location [list $width $y] -force_to_die_boundary
    set y [expr {$y - $side_step}]
}

# NORTH EDGE
# The clock, reset and scan group is centred on the edge, with load and
# control to its west and the down message to its east.
set clocking [group_ports {I_core_clk I_rst_n I_scan_en I_scan_mode I_scan_in* O_scan_out*}]
set control [group_ports {I_tile_start I_column_odd I_cfg_slope* I_cfg_trunc* O_perf_read O_perf_write}]
set load [group_ports {I_load_valid I_load_kind* I_load_row* I_load_data*}]
set down [group_ports {O_down_valid O_down_msg*}]
set gap 20.0

set clocking_start [expr {$width / 2 - $top_step * [lsearch $clocking I_core_clk]}]
set positions {}
set x $clocking_start
foreach port $clocking {
    lappend positions $port $x
    set x [expr {$x + $top_step}]
}
set x [expr {$x + $gap}]
foreach port $down {
    lappend positions $port $x
    set x [expr {$x + $top_step}]
}
set x $clocking_start
foreach group [list $control $load] {
    set x [expr {$x - $gap}]
    foreach port [lreverse $group] {
        set x [expr {$x - $top_step}]
        lappend positions $port $x
    }
}
foreach {port x} $positions {
    place_pin -pin_name $port -layer met2 -location [list [snap $x $met2_pitch] $height] -force_to_die_boundary
}

# SOUTH EDGE
set depth [group_ports {O_depth_valid O_depth_data*}]
set x [expr {($width - $top_step * ([llength $depth] - 1)) / 2}]
foreach port $depth {
    place_pin -pin_name $port -layer met2 -location [list [snap $x $met2_pitch] 0] -force_to_die_boundary
    set x [expr {$x + $top_step}]
}

# Every port must have been placed by a group above.
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: port [$bterm getName] has no place"
    }
}
