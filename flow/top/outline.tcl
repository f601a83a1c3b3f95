proc lef_size {path macro} {
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first "MACRO $macro" $text]
    if {$start < 0 || ![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [string range $text $start end] -> width height]} {
        error "no SIZE of $macro in $path"
    }
    list $width $height
}

proc um {value} { format %.3f $value }
proc snap {value step} { um [expr {round($value / $step) * $step}] }
proc snap_up {value step} { um [expr {ceil($value / $step - 1e-9) * $step}] }
proc snap_down {value step} { um [expr {floor($value / $step + 1e-9) * $step}] }

# Lowest bottom edge at or above bottom whose top edge lies 0.8 um above a
# multiple of 6.9 um. Rows of these SRAMs have routed at that offset on this
# kit and overflowed at others.
proc align_top {bottom height} {
    set pitch 6.9
    set offset 0.8
    set top [snap_up [expr {$bottom + $height - $offset}] $pitch]
    snap [expr {$top + $offset - $height}] 0.005
}

# MACRO SIZES
lassign [lef_size $::env(SRAM_LEF) sky130_sram_2kbyte_1rw1r_32x512_8] sram_width sram_height
lassign [lef_size $::env(COLUMN_LEF) column_module] column_width column_height

# GRID
set site 0.46
set row 2.72
set core_x 10.12                ;# 22 sites
set core_y 10.88                ;# 4 rows

# HEIGHTS, SOUTH TO NORTH
set south_spine 100.0           ;# depth bus east, column wrap west
set north_spine 190.0           ;# load and control east, bottom-row messages west
set front_channel 120.0         ;# pixel input, cost unit, sequencer, APB, SRAM registers
set north_margin 20.0           ;# tie cells for port 1 on the north row's top edge

# WIDTHS
set column_gap 29.9             ;# channel between partitions, 65 sites
set strip_least 100.0           ;# west strip (wrap register file) and east strip (depth FIFO)
set sram_clearance 60.0         ;# rows west of each SRAM for its west-edge launch registers
set sram_tie_margin 40.0        ;# east of the last SRAM in a row, for its port-1 ties

# VERTICAL STACK
set column_y [um [expr {$core_y + [snap_up $south_spine $row]}]]
set column_top [um [expr {$column_y + $column_height}]]
set second_row_y [align_top [expr {$column_top + $north_spine}] $sram_height]
set second_row_top [um [expr {$second_row_y + $sram_height}]]
set first_row_y [align_top [expr {$second_row_top + $front_channel}] $sram_height]
set first_row_top [um [expr {$first_row_y + $sram_height}]]
set core_top [um [expr {$core_y + [snap_up [expr {$first_row_top + $north_margin - $core_y}] $row]}]]
set die_height [snap_up [expr {$core_top + $core_y}] 0.01]

# DIE, TWICE AS WIDE AS TALL
set die_width [um [expr {2 * $die_height}]]
set core_width [snap_down [expr {$die_width - 2 * $core_x}] $site]
set core_right [um [expr {$core_x + $core_width}]]

# PARTITIONS
set columns_width [um [expr {4 * $column_width + 3 * $column_gap}]]
set strip [snap_down [expr {($core_width - $columns_width) / 2}] $site]
if {$strip < $strip_least} {
    error "strips of [format %.2f $strip] um beside the partitions, under $strip_least um"
}
set column_x {}
for {set i 0} {$i < 4} {incr i} {
    lappend column_x [um [expr {$core_x + $strip + $i * ($column_width + $column_gap)}]]
}

# SRAM COLUMNS, SAME X IN BOTH ROWS
set sram_gap [snap_down [expr {($core_width - $sram_tie_margin - 4 * $sram_width) / 4}] $site]
if {$sram_gap < $sram_clearance} {
    error "[format %.2f $sram_gap] um west of each SRAM, under $sram_clearance um"
}
set sram_x {}
for {set i 0} {$i < 4} {incr i} {
    lappend sram_x [snap [expr {$core_x + $sram_gap + $i * ($sram_gap + $sram_width)}] 0.005]
}

set die_area [list 0 0 $die_width $die_height]
set core_area [list $core_x $core_y $core_right $core_top]

if {[info exists argv] && [lindex $argv 0] in {die core}} {
    puts [set [lindex $argv 0]_area]
}
