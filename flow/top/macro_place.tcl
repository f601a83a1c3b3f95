source [file join [file dirname [info script]] outline.tcl]

set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances of $master match $pattern, expected one"
    }
    return [lindex $found 0]
}

proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# SRAM ROLES
# Message store: labels 0-7 in M0, 8-15 in M1. Line buffer: left image in L,
# right image in R, one slot range per bank.
set sram_role {
    M0 {U_low_msgstore_512x32_dpram}
    M1 {U_high_msgstore_512x32_dpram}
    L0 {G_bank\W*0\W+U_left_linebuf_512x32_dpram}
    L1 {G_bank\W*1\W+U_left_linebuf_512x32_dpram}
    L2 {G_bank\W*2\W+U_left_linebuf_512x32_dpram}
    R0 {G_bank\W*0\W+U_right_linebuf_512x32_dpram}
    R1 {G_bank\W*1\W+U_right_linebuf_512x32_dpram}
    R2 {G_bank\W*2\W+U_right_linebuf_512x32_dpram}
}

# NORTH ROW, PORT 0 FACING SOUTH
foreach role {M0 L0 L1 L2} x $sram_x {
    place_fixed [find_macro $sram_master [dict get $sram_role $role]] $x $first_row_y R0
}

# SECOND ROW, MIRRORED, PORT 0 FACING NORTH
# L and R SRAMs of one slot range face each other across the front-end channel.
foreach role {M1 R0 R1 R2} x $sram_x {
    place_fixed [find_macro $sram_master [dict get $sram_role $role]] $x $second_row_y MX
}

# PARTITIONS, WEST TO EAST
# All four stay R0 so that each rightward link meets its neighbour's left pins
# at the same height.
for {set i 0} {$i < 4} {incr i} {
    set column [find_macro column_module "^U${i}_col_column_module\$"]
    place_fixed $column [lindex $column_x $i] $column_y R0
}

# CHANNELS BETWEEN PARTITIONS
# Links cross these straight on met3 in one cycle, so no cell is placed in them.
for {set i 0} {$i < 3} {incr i} {
    set west_edge [expr {[lindex $column_x $i] + $column_width}]
    set east_edge [lindex $column_x [expr {$i + 1}]]
    create_blockage -region [list $west_edge $column_y $east_edge $column_top]
}

# FRONT-END CHANNEL
# Between an L and an R SRAM the channel carries the port-0 data of its own
# pair and of the pairs east of it, about half of its horizontal tracks at
# the west end of the pair. Cells in the channel are held to 30%, about half
# the top's density target, so that the SRAM registers and read multiplexers
# spread into the open rows between the pairs instead of crowding the
# channel where it meets them.
set channel_density 30
create_blockage -region [list $core_x $second_row_top $core_right $first_row_y] \
    -max_density $channel_density

# NORTH SPINE
# Over the partitions the spine is for the long buses, their stations and
# repeaters. Held to the same 30%, the cost unit and the line buffer stay
# north of it. Its ends in the strips stay open to the wrap register file
# and the depth FIFO.
set spine_west [lindex $column_x 0]
set spine_east [expr {[lindex $column_x 3] + $column_width}]
create_blockage -region [list $spine_west $column_top $spine_east $second_row_y] -max_density $channel_density

# SOUTH SPINE
# The depth chain has this spine to itself. Without a limit about 250 of the
# cost unit's cells went down the channel between columns 1 and 2 into it,
# and their nets crowded the channel's mouth in the north spine's first rows.
create_blockage -region [list $spine_west $core_y $spine_east $column_y] -max_density $channel_density

# REGIONS
# Registers of a top module can be held where their data flows, and their
# logic follows them.
proc hold_in_region {name pattern box} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    if {$count == 0} {
        error "region $name: no instance matches $pattern"
    }
    puts "region $name: $count instances"
}

# Synthesis leaves a module's gates without its name. A gate whose loads all
# lie in a group joins it, until no more do.
proc add_driving_gates {name} {
    set block [ord::get_db_block]
    set group [$block findGroup $name]
    set members {}
    foreach inst [$group getInsts] {
        dict set members [$inst getName] 1
    }
    set added 0
    set growing 1
    while {$growing} {
        set growing 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$inst getGroup] ne "NULL" || [$inst isFixed]
                    || [regexp {__(s?df|s?dl|s?edf|conb|tap)} [$master getName]]} {
                continue
            }
            set loads 0
            set outside 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL"} {
                    continue
                }
                foreach load [$net getITerms] {
                    if {$load eq $iterm} {
                        continue
                    }
                    incr loads
                    if {![dict exists $members [[$load getInst] getName]]} {
                        incr outside
                    }
                }
                if {[llength [$net getBTerms]]} {
                    incr outside
                }
            }
            if {$loads > 0 && $outside == 0} {
                $group addInst $inst
                dict set members [$inst getName] 1
                incr added
                set growing 1
            }
        }
    }
    puts "region $name: $added gates added by their loads"
}

# Box around the pins of a macro whose names match, in microns.
proc pin_box {inst pattern} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[regexp $pattern [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            lappend xs [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
            lappend ys [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
        }
    }
    if {![llength $xs]} {
        error "[$inst getName]: no pin matches $pattern"
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# STATIONS
# Each column's load station and its two merge stations sit across the
# spine from the column's own pins, so that every hop of a chain crosses one
# cut and the pins get short drops. Left free, the placer drew all twelve
# towards the middle of the die, up to 1.2 mm from their columns. The first
# rows beside a partition share their gcells with its obstruction and keep
# few tracks, so the stations start three rows away from the edge.
set station_depth 80.0          ;# into the spine from the partition edge
set station_gap 8.16            ;# three rows
set station_margin 20.0         ;# beyond the first and last pin
for {set i 0} {$i < 4} {incr i} {
    set column [find_macro column_module "^U${i}_col_column_module\$"]

    lassign [pin_box $column {^(I_load_|I_tile_start|I_cfg_)}] west - east
    hold_in_region load_station_$i "^U_tile_sequencer_module\\.U${i}_col_sequencer_station_block\\." \
        [list [expr {$west - $station_margin}] [expr {$column_top + $station_gap}] \
            [expr {$east + $station_margin}] [expr {$column_top + $station_depth}]]

    lassign [pin_box $column {^O_down_}] west - east
    hold_in_region down_station_$i "^U_msg_msgstore_module\\.U${i}_col_msgstore_merge_block\\." \
        [list [expr {$west - $station_margin}] [expr {$column_top + $station_gap}] \
            [expr {$east + $station_margin}] [expr {$column_top + $station_depth}]]

    lassign [pin_box $column {^O_depth_}] west - east
    hold_in_region depth_station_$i "^U_out_depth_module\\.U${i}_col_depth_merge_block\\." \
        [list [expr {$west - $station_margin}] [expr {$column_y - $station_depth}] \
            [expr {$east + $station_margin}] [expr {$column_y - $station_gap}]]
}

# WRAP REGISTER FILE
# Column 0's next-tile left storage is in the west strip, from the bottom of
# the column's link pins up to the north spine, where the column wrap
# arrives. Column 0's leftward outputs are open, so the strip beside them is
# free for the read multiplexers. Reaching down into the south spine, the
# file spread over the whole strip and overflowed beside the south spine.
set column [find_macro column_module {^U0_col_column_module$}]
lassign [pin_box $column {^(I|O)_left_}] - links_bottom
set wrap_box [list $core_x $links_bottom [lindex $column_x 0] $second_row_y]
hold_in_region wrap_file {^U_left_wrap_module\.} $wrap_box

# Each wrap bit fans out to eight words and comes back through an eight-way
# multiplexer, so the file's wiring is far denser than its cell area. Left
# out of the region, the multiplexers piled up under its bottom edge, and
# packed at the placer's target the file overflowed the strip's vertical
# tracks. They join the group, and the box is held to the channel's 30%.
add_driving_gates wrap_file
create_blockage -region $wrap_box -max_density $channel_density

# DEPTH FIFO
# The FIFO sits in the east strip between the depth chain's last station
# and the depth ports. Left free, it stayed in the south spine, where its
# gated clocks took the met3 tracks of the depth chain.
set fifo_top [expr {$column_y + 200.0}]  ;# past the depth ports
hold_in_region depth_fifo {^U_out_depth_module\.U_out_depth_beat_fifo\.} \
    [list [expr {[lindex $column_x 3] + $column_width}] $core_y $core_right $fifo_top]
add_driving_gates depth_fifo

# SRAM LAUNCH REGISTERS
# Each SRAM's select, write enable and address registers sit in the rows
# west of it, level with its west-edge pins. Drawn towards the line buffer's
# logic, R0's address registers once landed east of R0, and their nets
# crossed the macro on met5 and broke the via4 antenna ratio at addr0.
set pin_reach 60.0              ;# west of the macro edge
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach sram [[ord::get_db_block] getInsts] {
    if {[[$sram getMaster] getName] ne $sram_master} {
        continue
    }
    set west [expr {[[$sram getBBox] xMin] / double($dbu)}]
    lassign [pin_box $sram {^(clk0|csb0|web0|addr0\[[2-8]\])$}] - bottom - top
    set wrapper [regsub {\.M_\w+$} [$sram getName] {}]
    set registers "^[string map {. \\. [ \\[ ] \\] \\ \\\\} $wrapper]\\.(S_csb|S_web|S_addr)"
    set region launch_[regsub -all {\W+} $wrapper _]
    hold_in_region $region $registers \
        [list [expr {$west - $pin_reach}] [expr {$bottom - 10}] $west [expr {$top + 10}]]

    # The clock gate in front of clk0 joins them, so that the tree hook only
    # nudges it beside the pin.
    set clock_net [[$sram findITerm clk0] getNet]
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match sky130_fd_sc_hd__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
            [[ord::get_db_block] findGroup $region] addInst [$iterm getInst]
        }
    }
}

# SRAM CAPTURE REGISTERS
# Read data leaves an SRAM after the falling edge, so its capture register
# has half a period. Drawn towards their readers, the capture registers of
# bank 0's right image spread up to 1.5 mm east of R0, behind 1.3 ns of
# repeaters. Each SRAM's capture registers and their read flag sit in the
# channel in front of its dout0 pins, with the multiplexers that hold them.
set capture_gap 15.0            ;# from the macro edge, for the launch registers' pin wiring
set capture_depth 40.0
set capture_margin 10.0         ;# beyond the first and last pin
foreach sram [[ord::get_db_block] getInsts] {
    if {[[$sram getMaster] getName] ne $sram_master} {
        continue
    }
    lassign [pin_box $sram {^dout0\[}] west bottom east top
    set box [$sram getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$top < $middle} {
        set capture_y [list [expr {$bottom - $capture_gap - $capture_depth}] [expr {$bottom - $capture_gap}]]
    } else {
        set capture_y [list [expr {$top + $capture_gap}] [expr {$top + $capture_gap + $capture_depth}]]
    }
    set wrapper [regsub {\.M_\w+$} [$sram getName] {}]
    set registers "^[string map {. \\. [ \\[ ] \\] \\ \\\\} $wrapper]\\.(S_dout|S_read_sampled)"
    set region capture_[regsub -all {\W+} $wrapper _]
    hold_in_region $region $registers \
        [list [expr {$west - $capture_margin}] [lindex $capture_y 0] \
            [expr {$east + $capture_margin}] [lindex $capture_y 1]]
    add_driving_gates $region
}
