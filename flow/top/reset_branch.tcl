# PARTITION RESET BRANCH
# The synchronized core reset drives 5,800 top flops and the four partitions,
# and the scan bypass from IO_core_rst_n must reach the partitions' I_rst_n
# with room left for the partition's own half of the one-period bound. The
# partitions get a copy of the tree's multiplexer on the same inputs before
# global placement, and a driver each in the spine above its reset pin, fed
# from beside the copy. The nets are held to the upper layers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {![info exists ::env(NET_LAYERS_TCL)]} {
    error "reset branch: NET_LAYERS_TCL names no file that holds nets to layers"
}
source $::env(NET_LAYERS_TCL)
source [file join [file dirname [info script]] bus_plan.tcl]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_buffer {inst} {
    regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^sky130_fd_sc_hd__(clk)?inv_[0-9]+$} [[$inst getMaster] getName]
}

# The net above the buffers that synthesis put in front of a pin.
proc unbuffered {net} {
    while {[set driver [driver_of $net]] ne "" && [is_buffer $driver]} {
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# Removes a buffer whose output no longer has a load, and its output net.
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
        return
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer $driver]} {
        return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    remove_unloaded $input
}

proc output_net {inst name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    return $net
}

# ROOT OF THE TREE
# Found from the partitions' reset pins. Synthesis may end the multiplexer
# in an inverter of its own, which then belongs to the copy as well.
set reset_net ""
set column_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "column_module"} {
        continue
    }
    set iterm [$inst findITerm I_rst_n]
    set root [unbuffered [$iterm getNet]]
    if {$reset_net eq ""} {
        set reset_net $root
    } elseif {$root ne $reset_net} {
        error "reset branch: [$inst getName]/I_rst_n does not come from [$reset_net getName]"
    }
    lappend column_pins $iterm
}
if {[llength $column_pins] != 4} {
    error "reset branch: [llength $column_pins] partition reset pins, expected 4"
}
set root_cells [list [driver_of $reset_net]]
if {[lindex $root_cells 0] eq ""} {
    error "reset branch: [$reset_net getName] has no driving cell"
}
while {[is_inverter [lindex $root_cells 0]]} {
    set before [driver_of [[[lindex $root_cells 0] findITerm A] getNet]]
    if {$before eq ""} {
        error "reset branch: [[lindex $root_cells 0] getName] has no driving cell"
    }
    set root_cells [linsert $root_cells 0 $before]
}
set select [lindex $root_cells 0]
set inputs 0
foreach iterm [$select getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        incr inputs
    }
}
if {$inputs < 3} {
    error "reset branch: [$select getName] ([[$select getMaster] getName]) is no multiplexer"
}

# Copies the root cells under a new name and returns the copy's output net.
proc copy_root {name root_cells} {
    set block [ord::get_db_block]
    set input ""
    set index 0
    foreach cell $root_cells {
        set copy [odb::dbInst_create $block [$cell getMaster] ${name}_reset_select$index]
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [expr {$input eq "" ? [$iterm getNet] : $input}]
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
        set input [output_net $copy ${name}_reset$index]
        incr index
    }
    return $input
}

# Moves each pin to a driver of its group. groups is a dict from a driver
# name to its pins. Each driver has a net of its own from a feed beside the
# copy, because one net to the four partitions was buffered along its
# Steiner tree and the far partitions sat at its end. Repair keeps its
# hands off the copy's net, the feeds, the drivers and the nets between
# them, which get repeater chains of their own after global placement.
proc build_branch {name groups root_cells layers} {
    set block [ord::get_db_block]
    set trunk [copy_root $name $root_cells]
    set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
    set held {}
    set moved 0
    dict for {driver pins} $groups {
        set feed [odb::dbInst_create $block $buffer_master ${driver}_feed]
        [$feed findITerm A] connect $trunk
        set buffer [odb::dbInst_create $block $buffer_master $driver]
        [$buffer findITerm A] connect [output_net $feed ${driver}_feed_out]
        lappend held [[$buffer findITerm A] getNet]
        set net [output_net $buffer ${driver}_out]
        lappend held $net
        foreach iterm $pins {
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            remove_unloaded $old
            incr moved
        }
    }
    hold_nets_to_layers $held $layers
    set_dont_touch [get_nets [$trunk getName]]
    foreach driver [dict keys $groups] {
        set_dont_touch [get_cells [list ${driver}_feed $driver]]
        set_dont_touch [get_nets ${driver}_feed_out]
    }
    puts "reset branch: $name, $moved pins on [dict size $groups] drivers behind a copy of\
        [join [lmap cell $root_cells { $cell getName }] { and }], held to $layers"
}

# The branches run across the die, like the scan ports.
set reset_branch_layers [dict get $::port_plan scan layers]

# Puts a driver in a small box, which steers global placement only.
proc hold_driver {driver box} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $driver]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    [odb::dbGroup_create $region $driver] addInst [$block findInst $driver]
}

# PARTITIONS
# Each partition's driver sits in the spine above its reset pin, clear of
# the first two gcell rows, which share their tracks with the partition's
# obstruction.
set groups {}
set boxes {}
foreach iterm $column_pins {
    set column [$iterm getInst]
    set driver column_reset_[regsub {_col_column_module$} [$column getName] {}]
    dict set groups $driver [list $iterm]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "reset branch: [$column getName]/I_rst_n has no placed pin"
    }
    set x [expr {$x / double($dbu)}]
    set y [expr {[[$column getBBox] yMax] / double($dbu)}]
    dict set boxes $driver [list [expr {$x - 20}] [expr {$y + 20}] [expr {$x + 20}] [expr {$y + 40}]]
}
build_branch column $groups $root_cells $reset_branch_layers
dict for {driver box} $boxes {
    hold_driver $driver $box
}

# The copy stays in the west strip beside IO_core_rst_n. Drawn to its feeds,
# it went to the middle of the die, and the port's net to it was buffered
# along 2 mm.
lassign [[$block findBTerm IO_core_rst_n] getFirstPinLocation] found x y
if {!$found} {
    error "reset branch: IO_core_rst_n has no placed pin"
}
set core [$block getCoreArea]
set x [expr {[$core xMin] / double($dbu)}]
set y [expr {$y / double($dbu)}]
hold_driver column_reset_select0 [list $x [expr {$y - 100}] [expr {$x + 100}] $y]
for {set index 1} {$index < [llength $root_cells]} {incr index} {
    [$block findGroup column_reset_select0] addInst [$block findInst column_reset_select$index]
}

# The placed tree of the remaining loads is built from this cell after global
# placement.
$select rename core_reset_select
