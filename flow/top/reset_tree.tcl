# CORE RESET TREE
# Repair buffers the synchronized reset of the top's flops as one wire. At
# placement the line buffer's chip-select flops west of L1 sat behind 8.72 ns
# of it, and the path to the cost unit's flops ran down the west strip, along
# the south spine and back over 29 buffers. The tree is built here instead,
# from the placed loads up: a leaf driver for each cluster of nearby reset
# pins, a driver for each region of leaves, and a feed beside the root for
# each region driver. Repair only cuts the long nets, since it removes plain
# buffers that nothing holds.
set block [ord::get_db_block]

set leaf_tile 150.0             ;# um, square
set leaf_fanout 40
set region_tile 600.0           ;# um, square
set tree_cell sky130_fd_sc_hd__buf_8


set select [$block findInst core_reset_select]
if {$select eq "NULL"} {
    error "reset tree: no cell core_reset_select, which the reset branches name"
}
set select_net ""
foreach iterm [$select getITerms] {
    if {[$iterm isOutputSignal]} {
        set select_net [$iterm getNet]
    }
}

# LOADS
# Every load behind the buffers and inverters that synthesis and the placer
# put behind the multiplexer. Those cells go.
proc collect_sinks {net odd} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> - kind]} {
            set output [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
            lappend sinks {*}[collect_sinks $output [expr {$kind eq "inv" ? !$odd : $odd}]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        } else {
            lappend sinks [list $iterm $odd]
        }
    }
    return $sinks
}

set sinks {}
set parities {}
foreach sink [collect_sinks $select_net 0] {
    lassign $sink iterm parity
    lappend sinks $iterm
    dict incr parities $parity
}
if {[dict size $parities] != 1} {
    error "reset tree: loads behind both polarities of [$select getName] ($parities)"
}
if {[llength $sinks] < 1000} {
    error "reset tree: [llength $sinks] loads behind [$select getName], expected the top's flops"
}
foreach iterm $sinks {
    $iterm disconnect
}

# ROOT
# Behind an inverting multiplexer the loads take the inverted reset, so the
# root is an inverter of its own.
if {[dict keys $parities] == 1} {
    set root [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_8] reset_tree_root]
    lassign [$select getLocation] x y
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $select_net
    set root_net [odb::dbNet_create $block core_reset]
    [$root findITerm Y] connect $root_net
} else {
    set root_net $select_net
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# Drivers for loads grouped by square tiles, at most fanout loads each, at
# the mean of their loads. Returns the drivers' input pins.
proc drive_by_tiles {loads tile fanout level cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $cell]
    set step [expr {round($tile * $dbu)}]
    set tiles {}
    foreach iterm $loads {
        lassign [location $iterm] x y
        dict lappend tiles "[expr {$x / $step}] [expr {$y / $step}]" [list $iterm $x $y]
    }
    set inputs {}
    set count 0
    dict for {key members} $tiles {
        set members [lsort -integer -index 1 $members]
        for {set first 0} {$first < [llength $members]} {incr first $fanout} {
            set group [lrange $members $first [expr {$first + $fanout - 1}]]
            set sum_x 0
            set sum_y 0
            foreach member $group {
                lassign $member - x y
                incr sum_x $x
                incr sum_y $y
            }
            set name reset_tree_${level}_$count
            set driver [odb::dbInst_create $block $master $name]
            $driver setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $driver setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${name}_out]
            [$driver findITerm X] connect $net
            foreach member $group {
                [lindex $member 0] connect $net
            }
            lappend inputs [$driver findITerm A]
            incr count
        }
    }
    return $inputs
}

# LEVELS
set leaves [drive_by_tiles $sinks $leaf_tile $leaf_fanout leaf $tree_cell]
set regions [drive_by_tiles $leaves $region_tile $leaf_fanout region $tree_cell]

# FEEDS
# One net of 20 region drivers across the die was buffered along its
# Steiner tree, and the far regions sat behind 25 buffers. Each region
# driver gets a net of its own from a feed beside the root instead.
set master [[ord::get_db] findMaster $tree_cell]
lassign [[expr {[info exists root] ? $root : $select}] getLocation] root_x root_y
set index 0
foreach iterm $regions {
    set feed [odb::dbInst_create $block $master reset_tree_feed_$index]
    $feed setLocation $root_x $root_y
    $feed setPlacementStatus PLACED
    [$feed findITerm A] connect $root_net
    set net [odb::dbNet_create $block reset_tree_feed_${index}_out]
    [$feed findITerm X] connect $net
    $iterm connect $net
    incr index
}

# The feeds are left to the router on every layer. Held to met4 and met5,
# twenty of them crossed the south spine on met5 and ended the global route
# 13 tracks over there, and the tree keeps over 2 ns of slack without them.
set_dont_touch [get_cells {reset_tree_root reset_tree_leaf_* reset_tree_region_* reset_tree_feed_*} -quiet]
puts "reset tree: [llength $sinks] loads of [$select getName] on [llength $leaves] leaf drivers\
    in [llength $regions] regions"
