source [file join [file dirname [info script]] bus_plan.tcl]

# REPEATER CHAINS OF THE PORT NETS
# A chain runs from the port along the front-end channel, down through the
# gap between the second-row SRAMs nearest the partition pin, along the
# middle of the north spine and down to the pin. Repeaters stand at the
# driving end and every spacing um of that path, an even number of them where
# they invert. Placement legalizes them, and they are kept from repair, which
# on the global routes had put a buf_1 and two wire buffers into
# IO_scan_out[7]'s chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um_point {x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc is_chain_cell {inst} {
    regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|bufbuf|bufinv|dlygate|dlymetal|dlybuf)} [[$inst getMaster] getName]
}

proc is_inverting {inst} {
    regexp {^sky130_fd_sc_hd__(clk)?(inv|bufinv)_} [[$inst getMaster] getName]
}

proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# The far end of a port's chain, the repeaters on it and their polarity.
proc scan_chain {bterm} {
    set net [$bterm getNet]
    set repeaters {}
    set odd 0
    if {[$bterm getIoType] eq "INPUT"} {
        while 1 {
            set loads [signal_loads $net]
            if {[llength $loads] != 1} {
                error "port repeaters: [$net getName] behind [$bterm getName] has [llength $loads] loads"
            }
            set load [lindex $loads 0]
            set inst [$load getInst]
            if {![is_chain_cell $inst]} {
                return [list $load $repeaters $odd]
            }
            lappend repeaters $inst
            set odd [expr {$odd ^ [is_inverting $inst]}]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set net [$iterm getNet]
                }
            }
        }
    }
    while 1 {
        set allowed [expr {$net eq [$bterm getNet] ? 0 : 1}]
        if {[llength [signal_loads $net]] != $allowed} {
            error "port repeaters: [$net getName] before [$bterm getName] has other loads"
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "port repeaters: [$net getName] before [$bterm getName] has no driver"
        }
        set inst [$driver getInst]
        if {![is_chain_cell $inst]} {
            return [list $driver $repeaters $odd]
        }
        lappend repeaters $inst
        set odd [expr {$odd ^ [is_inverting $inst]}]
        set net [[$inst findITerm A] getNet]
    }
}

# Path from the port's point to the pin's point, in um.
proc scan_path {port pin} {
    lassign $port port_x port_y
    lassign $pin pin_x pin_y
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
            continue
        }
        set box [$inst getBBox]
        lassign [um_point [$box xMin] [$box yMin]] x0 y0
        lassign [um_point [$box xMax] [$box yMax]] x1 y1
        if {$y1 <= $port_y && $y0 >= $pin_y} {
            lappend row [list $x0 $x1 $y0]
        }
    }
    if {![llength $row]} {
        return [list $port [list $pin_x $port_y] $pin]
    }
    set row [lsort -real -index 0 $row]
    lassign [um_point [[$block getCoreArea] xMin] 0] edge
    set gaps {}
    foreach sram $row {
        lassign $sram x0 x1 row_bottom
        lappend gaps [expr {($edge + $x0) / 2}]
        set edge $x1
    }
    lassign [um_point [[$block getCoreArea] xMax] 0] core_right
    lappend gaps [expr {($edge + $core_right) / 2}]
    set gap_x [lindex $gaps 0]
    foreach x $gaps {
        if {abs($x - $pin_x) < abs($gap_x - $pin_x)} {
            set gap_x $x
        }
    }
    set spine_y [expr {($pin_y + $row_bottom) / 2}]
    list $port [list $gap_x $port_y] [list $gap_x $spine_y] [list $pin_x $spine_y] $pin
}

# Points at the given distances along a path.
proc points_along {path distances} {
    set points {}
    foreach distance $distances {
        set left $distance
        set point [lindex $path end]
        for {set i 1} {$i < [llength $path]} {incr i} {
            lassign [lindex $path [expr {$i - 1}]] x0 y0
            lassign [lindex $path $i] x1 y1
            set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$left <= $length} {
                set share [expr {$length > 0 ? $left / $length : 0}]
                set point [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
                break
            }
            set left [expr {$left - $length}]
        }
        lappend points $point
    }
    return $points
}

proc path_length {path} {
    set length 0
    for {set i 1} {$i < [llength $path]} {incr i} {
        lassign [lindex $path [expr {$i - 1}]] x0 y0
        lassign [lindex $path $i] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# CHAINS
# The first two gcell rows above a partition share their tracks with its
# obstruction, so the chains end above them.
set margin 10.0                 ;# um into the core from a port
set column_margin 20.0          ;# um above a partition from its pin
foreach entry [dict keys $::port_plan] {
    set pattern [dict get $::port_plan $entry ports]
    set master [[ord::get_db] findMaster [dict get $::port_plan $entry repeater]]
    set spacing [dict get $::port_plan $entry spacing]
    set inverting [regexp {__(clk)?inv_} [$master getName]]
    set output [expr {$inverting ? "Y" : "X"}]
    set built 0
    set cells 0
    foreach bterm [$block getBTerms] {
        if {![regexp $pattern [$bterm getName]]} {
            continue
        }
        lassign [scan_chain $bterm] far repeaters odd
        if {$odd} {
            error "port repeaters: [$bterm getName] passes an odd number of inverters"
        }
        set far_inst [$far getInst]
        if {![[$far_inst getMaster] isBlock]} {
            error "port repeaters: [$bterm getName] ends at [$far_inst getName]\
                ([[$far_inst getMaster] getName]), not at a partition pin"
        }

        # Take the old chain apart.
        set port_net [$bterm getNet]
        set dead {}
        foreach inst $repeaters {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && $net ne $port_net && [$net getSigType] eq "SIGNAL"} {
                    lappend dead $net
                }
            }
            odb::dbInst_destroy $inst
        }
        $far disconnect
        foreach net [lsort -unique $dead] {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }

        # Ends of the path.
        lassign [$bterm getFirstPinLocation] found x y
        lassign [um_point $x $y] port_x port_y
        lassign [um_point [$core xMin] [$core yMin]] core_x0 core_y0
        lassign [um_point [$core xMax] [$core yMax]] core_x1 core_y1
        set port_x [expr {min(max($port_x, $core_x0 + $margin), $core_x1 - $margin)}]
        lassign [$far getAvgXY] found x y
        lassign [um_point $x $y] pin_x pin_y
        lassign [um_point 0 [[$far_inst getBBox] yMax]] - column_top
        set pin_y [expr {$column_top + $column_margin}]
        set path [scan_path [list $port_x $port_y] [list $pin_x $pin_y]]
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        if {!$input} {
            set path [lreverse $path]
        }

        # New chain, from the driving end.
        set length [path_length $path]
        set count [expr {max(2, int(ceil($length / $spacing)))}]
        if {$inverting && $count % 2} {
            incr count
        }
        set distances {}
        for {set i 0} {$i < $count} {incr i} {
            lappend distances [expr {$i * $length / $count}]
        }
        set name [regsub -all {\W+} [$bterm getName] _]
        set net [expr {$input ? $port_net : [odb::dbNet_create $block ${name}_chain_0]}]
        if {!$input} {
            $far connect $net
        }
        set index 0
        foreach point [points_along $path $distances] {
            lassign $point x y
            set repeater [odb::dbInst_create $block $master ${name}_repeater_$index]
            $repeater setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $repeater setPlacementStatus PLACED
            [$repeater findITerm A] connect $net
            incr index
            set last [expr {$index == $count}]
            set net [expr {$last && !$input ? $port_net : [odb::dbNet_create $block ${name}_chain_$index]}]
            [$repeater findITerm $output] connect $net
            set_dont_touch [get_cells [$repeater getName]]
        }
        if {$input} {
            $far connect $net
        }
        incr built
        incr cells $count
        puts [format "port repeaters: %s, %.0f um, %d repeaters in place of %d" [$bterm getName] $length \
            $count [llength $repeaters]]
    }
    if {$built == 0} {
        error "port repeaters: no port matches $pattern"
    }
    puts "port repeaters: $entry, $built ports, $cells repeaters"
}

# PARTITION RESET FEEDS
# The net from each feed beside the reset copy to its partition's driver
# crosses the die in the same way. Its chain runs from the feed to the middle
# of the north spine, along it and up to the driver above the reset pin.
if {![info exists ::env(NET_LAYERS_TCL)]} {
    error "port repeaters: NET_LAYERS_TCL names no file that holds nets to layers"
}
source $::env(NET_LAYERS_TCL)
set master [[ord::get_db] findMaster [dict get $::port_plan scan repeater]]
set spacing [dict get $::port_plan scan spacing]
set built 0
foreach driver [$block getInsts] {
    if {![regexp {^column_reset_U\d$} [$driver getName]]} {
        continue
    }
    set feed [$block findInst [$driver getName]_feed]
    if {$feed eq "NULL"} {
        error "port repeaters: [$driver getName] has no feed"
    }
    set net [[$driver findITerm A] getNet]
    if {[net_driver $net] ne [$feed findITerm X] || [llength [$net getITerms]] != 2} {
        error "port repeaters: [$net getName] no longer joins [$feed getName] to [$driver getName] alone"
    }
    unset_dont_touch [get_cells [list [$feed getName] [$driver getName]]]
    unset_dont_touch [get_nets [$net getName]]
    [$driver findITerm A] disconnect
    set column [[lindex [[[$driver findITerm X] getNet] getITerms] 0] getInst]
    foreach iterm [[[$driver findITerm X] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set column [$iterm getInst]
        }
    }
    set sram_bottom ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
            lassign [um_point 0 [[$inst getBBox] yMin]] - y
            if {$sram_bottom eq "" || $y < $sram_bottom} {
                set sram_bottom $y
            }
        }
    }
    lassign [um_point 0 [[$column getBBox] yMax]] - column_top
    set spine_y [expr {($column_top + $sram_bottom) / 2}]
    # Global placement drew the feed to its driver. It goes back beside the
    # copy, which leaves the copy's own net short.
    set copy [[net_driver [[$feed findITerm A] getNet]] getInst]
    lassign [$copy getLocation] x y
    $feed setLocation $x $y
    lassign [um_point $x $y] feed_x feed_y
    lassign [$driver getLocation] x y
    lassign [um_point $x $y] driver_x driver_y
    set path [list [list $feed_x $feed_y] [list $feed_x $spine_y] [list $driver_x $spine_y] \
        [list $driver_x $driver_y]]
    set length [path_length $path]
    set count [expr {max(2, int(ceil($length / $spacing)))}]
    if {$count % 2} {
        incr count
    }
    set distances {}
    for {set i 1} {$i <= $count} {incr i} {
        lappend distances [expr {$i * $length / ($count + 1)}]
    }
    set held [list $net]
    set index 0
    foreach point [points_along $path $distances] {
        lassign $point x y
        set repeater [odb::dbInst_create $block $master [$driver getName]_repeater_$index]
        $repeater setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $net
        incr index
        set net [odb::dbNet_create $block [$driver getName]_chain_$index]
        [$repeater findITerm Y] connect $net
        lappend held $net
        set_dont_touch [get_cells [$repeater getName]]
    }
    [$driver findITerm A] connect $net
    set_dont_touch [get_cells [list [$feed getName] [$driver getName]]]
    hold_nets_to_layers $held [dict get $::port_plan scan layers]
    incr built
    puts [format "port repeaters: %s, %.0f um, %d repeaters" [$driver getName] $length $count]
}
if {$built != 4} {
    error "port repeaters: $built partition reset feeds, expected 4"
}
