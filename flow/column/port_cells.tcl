# PORT CELLS AT THEIR PINS
# Global placement pulls port buffers and registers towards the logic, and the
# wire back to the pin then counts into the port's load. Each port's buffer
# and its first or last register are moved to the pin before legalization.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set output_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set stagger 5

proc is_buffer {inst} {
    get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer
}

# Cells of one port from the pin inward: buffers, then the register.
proc port_chain {bterm} {
    set chain {}
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        if {[$bterm getIoType] eq "INPUT"} {
            set next {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend next $iterm
                }
            }
            if {[llength $next] != 1} {
                break
            }
            set inst [[lindex $next 0] getInst]
        } else {
            set inst ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set inst [$iterm getInst]
                }
            }
            if {$inst eq ""} {
                break
            }
        }
        if {[[$inst getMaster] isSequential]} {
            lappend chain $inst
            break
        }
        if {![is_buffer $inst]} {
            break
        }
        lappend chain $inst
        foreach iterm [$inst getITerms] {
            if {[$bterm getIoType] eq "INPUT" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return $chain
}

# ROWS
# The flow sources this file inside a procedure, so the procedures below
# share the rows through the global namespace.
set ::port_rows [lsort -integer -index 0 [lmap row [$block getRows] {
    list [lindex [$row getOrigin] 1] [$row getOrient] [[$row getSite] getWidth] [[$row getSite] getHeight]
}]]
set rows $::port_rows

proc row_of {y} {
    lassign [lindex $::port_rows 0] first_y - - height
    set index [expr {($y - $first_y) / $height}]
    return [expr {max(0, min([llength $::port_rows] - 1, $index))}]
}

proc put {inst x row} {
    lassign [lindex $::port_rows $row] y orient site_width
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# PORTS BY EDGE
set edges {west {} east {} north {} south {}}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set bterm [$block findBTerm [get_name $port]]
    lassign [$bterm getFirstPinLocation] found x y
    set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    dict lappend edges $edge [list $bterm $x $y]
}

# PLACEMENT
set placed {}
set record [open $::env(RESULTS_DIR)/port_cells.txt w]
dict for {edge ports} $edges {
    set count 0
    foreach port [lsort -integer -index 1 $ports] {
        lassign $port bterm pin_x pin_y
        set chain {}
        foreach inst [port_chain $bterm] {
            if {[dict exists $placed [$inst getName]]} {
                puts "port cells: [$inst getName] serves [dict get $placed [$inst getName]] and [$bterm getName], left at the first"
                break
            }
            dict set placed [$inst getName] [$bterm getName]
            lappend chain $inst
        }
        if {![llength $chain]} {
            continue
        }

        # A port buffer keeps its size from here on. Outputs are driven by
        # buf_2, the cell that the constraints assume behind every input.
        set buffer [lindex $chain 0]
        if {![[$buffer getMaster] isSequential]} {
            if {[$bterm getIoType] eq "OUTPUT"} {
                $buffer swapMaster $output_buffer
            }
            set_dont_touch [get_cells [$buffer getName]]
        }

        # Link pins are one row apart, so a link's cells share the pin's row.
        # North and south pins are closer than a register is wide, so the
        # registers are staggered over the rows inside the buffers.
        switch $edge {
            west {
                set x [$core xMin]
                foreach inst $chain {
                    put $inst $x [row_of $pin_y]
                    incr x [[$inst getMaster] getWidth]
                }
            }
            east {
                set x [$core xMax]
                foreach inst $chain {
                    incr x -[[$inst getMaster] getWidth]
                    put $inst $x [row_of $pin_y]
                }
            }
            north - south {
                set step [expr {$edge eq "north" ? -1 : 1}]
                set row [expr {$edge eq "north" ? [llength $rows] - 1 : 0}]
                foreach inst $chain {
                    set offset [expr {[[$inst getMaster] isSequential] ? 1 + $count % $stagger : 0}]
                    put $inst [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] [expr {$row + $step * $offset}]
                }
            }
        }
        foreach inst $chain {
            puts $record "[$bterm getName] $pin_x $pin_y [$inst getName]"
        }
        incr count
    }
    puts "port cells: $count ports on the $edge edge"
}
close $record
puts "port cells: [dict size $placed] cells placed at their pins"
