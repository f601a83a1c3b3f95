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

# REGIONS
# Registers of a top module can be held where their data flows, and their
# logic follows them.
proc hold_in_region {name prefix box} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            $group addInst $inst
            incr count
        }
    }
    if {$count == 0} {
        error "region $name: no instance starts with $prefix"
    }
    puts "region $name: $count instances"
}

# The wrap register file is column 0's next-tile left storage, in the west
# strip beside that column's west edge. The region takes in the west ends of
# both spines, so that its read multiplexers fit beside the registers.
hold_in_region wrap_file U_left_wrap_module. \
    [list $core_x $core_y [lindex $column_x 0] $second_row_y]

