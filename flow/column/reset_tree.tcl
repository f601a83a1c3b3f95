# RESET TREE
# Every register reset hangs on the scan bypass multiplexer of the reset
# synchronizer. In shift mode the path from I_rst_n through it shares one
# core period with the top's half, and repair had grown the net into chains
# up to eleven buffers deep (5.3 ns at placement). The net is rebuilt here as
# a tree of its own: the multiplexer and a root buffer at the north pin, then
# one buffer at the centre of each group of reset pins, and of each group of
# those buffers, up to the root.
#
# The tree from the root down is held against repair for the rest of the
# flow. Repair sizes it down wherever the partition's own bound leaves slack,
# which it cannot judge because the top's half of the bound lies outside the
# partition, and placement repair split its long nets as crosstalk victims
# ahead of reset pins.
set block [ord::get_db_block]
set db [ord::get_db]

proc reset_is_buffer {inst} {
    get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer
}

proc reset_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Loads of a net behind any buffers, with those buffers and their nets.
proc reset_fanout {net} {
    set loads {}
    set buffers {}
    set nets [list $net]
    set pending [list $net]
    while {[llength $pending]} {
        set next {}
        foreach current $pending {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set output [reset_output $inst]
                if {[reset_is_buffer $inst] && $output ne "NULL"} {
                    lappend buffers $inst
                    lappend nets $output
                    lappend next $output
                } else {
                    lappend loads $iterm
                }
            }
        }
        set pending $next
    }
    list $loads $buffers $nets
}

# Groups of at most size items, each halved along its wider spread.
proc reset_split {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [reset_split [lrange $sorted 0 $half-1] $size] [reset_split [lrange $sorted $half end] $size]
}

# A buffer is sized for its pins and a wire of one and a half times the half
# perimeter of its group at 0.2 fF/um, which keeps its slew near 0.5 ns at ss.
proc reset_drive {items x y} {
    set load 0.0
    set xs [list $x]
    set ys [list $y]
    foreach item $items {
        lassign $item item_x item_y iterm
        lappend xs $item_x
        lappend ys $item_y
        set port [lindex [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
        set load [expr {$load + [get_property $port capacitance]}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set load [expr {$load + 1.5 * $span * 0.0002}]
    foreach {cell limit} {buf_4 0.13 buf_8 0.26 buf_12 0.40} {
        if {$load <= $limit} {
            return sky130_fd_sc_hd__$cell
        }
    }
    return sky130_fd_sc_hd__buf_16
}

# BYPASS MULTIPLEXER
set rst_port [$block findBTerm I_rst_n]
lassign [reset_fanout [$rst_port getNet]] port_loads
set muxes {}
foreach iterm $port_loads {
    if {![[[$iterm getInst] getMaster] isSequential]} {
        lappend muxes [$iterm getInst]
    }
}
if {[llength $muxes] != 1} {
    error "reset tree: I_rst_n reaches [llength $muxes] cells besides registers, expected the bypass multiplexer alone"
}
set mux [lindex $muxes 0]
set reset_net [reset_output $mux]

# RESET PINS
lassign [reset_fanout $reset_net] sinks old_buffers old_nets
foreach iterm $sinks {
    if {[[$iterm getMTerm] getName] ni {RESET_B SET_B}} {
        error "reset tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is no register reset"
    }
}
if {[llength $sinks] < 100} {
    error "reset tree: only [llength $sinks] reset pins behind [$mux getName]"
}
puts "reset tree: [llength $sinks] reset pins behind [$mux getName], [llength $old_buffers] buffers taken out"

foreach iterm $sinks {
    $iterm disconnect
}
foreach inst $old_buffers {
    odb::dbInst_destroy $inst
}
foreach net [lrange $old_nets 1 end] {
    odb::dbNet_destroy $net
}

# ROOT AT THE PIN
# The port buffer already sits at the pin, and the port registers fill the
# five rows inside it, so the multiplexer and the root go just below them.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign [$rst_port getFirstPinLocation] found pin_x pin_y
set root_y [expr {[[$block getCoreArea] yMax] - 7 * $row_height}]
$mux setLocation $pin_x $root_y
$mux setPlacementStatus PLACED
set root [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_16] reset_tree_root]
$root setLocation [expr {$pin_x + [[$mux getMaster] getWidth]}] $root_y
$root setPlacementStatus PLACED
[$root findITerm A] connect $reset_net
set held [list $root]
set held_nets {}

# LEVELS
# A leaf takes up to 24 reset pins and every other buffer up to four buffers
# of the level below.
set items [lmap iterm $sinks {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}]
set size 24
set level 0
set cells {}
while {[llength $items] > 4} {
    set next {}
    set index 0
    foreach group [reset_split $items $size] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        set cell [reset_drive $group $x $y]
        set master [$db findMaster $cell]
        set inst [odb::dbInst_create $block $master reset_tree_${level}_$index]
        set net [odb::dbNet_create $block reset_tree_net_${level}_$index]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        [$inst findITerm X] connect $net
        foreach item $group {
            [lindex $item 2] connect $net
        }
        lappend held $inst
        lappend held_nets $net
        lappend next [list $x $y [$inst findITerm A]]
        dict incr cells [string map {sky130_fd_sc_hd__ ""} $cell]
        incr index
    }
    puts "reset tree: level $level has $index buffers"
    set items $next
    set size 4
    incr level
}
set root_net [odb::dbNet_create $block reset_tree_net_root]
[$root findITerm X] connect $root_net
foreach item $items {
    [lindex $item 2] connect $root_net
}
lappend held_nets $root_net
global_connect

foreach inst $held {
    $inst setDoNotTouch 1
}
foreach net $held_nets {
    $net setDoNotTouch 1
}
puts "reset tree: root drives [llength $items] buffers over [expr {$level + 1}] levels, cells $cells"
