source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] .. eco change_list.tcl]
set used [change_list_used]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# DIE
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
verdict [expr {abs($width - 2 * $height) < 0.01}] \
    [format "die %.2f by %.2f um is twice as wide as tall" $width $height]

# MACROS
set srams {}
set columns {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} { lappend srams $inst }
    if {$master eq "column_module"} { lappend columns $inst }
}
verdict [expr {[llength $srams] == 8 && [llength $columns] == 4}] \
    "[llength $srams] SRAMs and [llength $columns] partitions placed"

foreach inst [concat $srams $columns] {
    lassign [$inst getLocation] x y
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && $x % 5 == 0 && $y % 5 == 0}] \
        "[$inst getName] fixed on the 5 nm grid"
}

# SRAM ROWS AND CLEARANCE
# The north row faces south (R0) and the second row north (MX). Each SRAM
# needs 60 um of rows on its west side, free of macros, and its top edge
# 0.8 um above a multiple of 6.9 um.
foreach inst $srams {
    set box [$inst getBBox]
    set name [$inst getName]
    set top [microns [$box yMax]]
    set orient [$inst getOrient]
    set expected [expr {$top > ($second_row_top + $first_row_y) / 2 ? "R0" : "MX"}]
    verdict [expr {$orient eq $expected}] "$name orientation $orient, expected $expected"

    set offset [expr {fmod($top - 0.8, 6.9)}]
    verdict [expr {min($offset, 6.9 - $offset) < 0.01}] [format "%s top edge %.3f um on the grid" $name $top]

    set west [microns [$box xMin]]
    set south [microns [$box yMin]]
    set clear [expr {$west - [microns [[$block getCoreArea] xMin]]}]
    foreach other [concat $srams $columns] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[microns [$other_box yMax]] <= $south || [microns [$other_box yMin]] >= $top} continue
        if {[microns [$other_box xMax]] > $west} continue
        set clear [expr {min($clear, $west - [microns [$other_box xMax]])}]
    }
    set rows 0.0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] > [$box xMin] || [$row_box xMax] < [$box xMin] - 60 * $dbu} continue
        if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} continue
        set rows [expr {max($rows, [microns [expr {[$row_box xMax] - [$row_box xMin]}]])}]
    }
    verdict [expr {$clear >= 60.0 && $rows >= 60.0}] \
        [format "%s %.1f um clear to the west, rows %.1f um wide there" $name $clear $rows]
}

# CHANNELS BETWEEN PARTITIONS
set columns [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $columns]
for {set i 0} {$i < [llength $columns] - 1} {incr i} {
    set west_box [[lindex $columns $i] getBBox]
    set east_box [[lindex $columns [expr {$i + 1}]] getBBox]
    set gap [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
    verdict [expr {$gap > 0 && $gap <= 30.0}] [format "channel %d|%d is %.2f um wide" $i [expr {$i + 1}] $gap]
    verdict [expr {[$west_box yMin] == [$east_box yMin] && [[lindex $columns $i] getOrient] eq "R0"}] \
        "partitions $i and [expr {$i + 1}] level and upright"
    set inside 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMax] > [$west_box xMax] && [$box xMin] < [$east_box xMin] \
                && [$box yMax] > [$west_box yMin] && [$box yMin] < [$west_box yMax]} {
            incr inside
        }
    }
    verdict [expr {$inside == 0}] "channel $i|[expr {$i + 1}] holds $inside cells"
}

# PIN SIDES
set sides {
    IO_pix_* left IO_apb_* left IO_core_* left IO_scan_* left IO_depth_* right
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} { set side $edge; break }
    }
    set box [$bterm getBBox]
    set at [expr {[$box xMin] <= [$die xMin] ? "left" : ([$box xMax] >= [$die xMax] ? "right" : "inside")}]
    if {$side ne $at} {
        verdict 0 "pin $name on the $at edge, expected $side"
    }
}
verdict 1 "pin sides checked for [llength [$block getBTerms]] ports"

# SCAN FLOPS
# Every scan flop of the top is on chain 8 or 9 of the order that the stitch
# wrote beside the database, or of CHECK_SCAN_ORDER after a metal-only
# change. Spare flops are on no chain. A spare is found by its name, and its
# name must end in its own master. A spare flop that the change list uses is
# a scan flop like any other.
set order_file [file join [file dirname $::env(CHECK_DB)] scan_order.txt]
if {[info exists ::env(CHECK_SCAN_ORDER)] && $::env(CHECK_SCAN_ORDER) ne ""} {
    set order_file $::env(CHECK_SCAN_ORDER)
}
set chained {}
set entries 0
set strangers 0
if {[file exists $order_file]} {
    set handle [open $order_file]
    foreach line [split [string trim [read $handle]] \n] {
        lassign $line chain position name
        set inst [$block findInst $name]
        if {$inst eq "NULL" || $chain ni {8 9}} {
            if {[incr strangers] <= 10} {
                puts "  scan order entry '$line' is no top flop on chain 8 or 9"
            }
            continue
        }
        dict set chained [$inst getName] $chain
        incr entries
    }
    close $handle
    verdict [expr {$strangers == 0}] "$strangers scan order entries that are no top flop on chain 8 or 9"
} else {
    verdict 0 "no scan order $order_file"
}

set plain 0
set scan 0
set spares 0
set used_flops 0
set chained_spares 0
set off_chain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp {^sky130_fd_sc_hd__df} $master]} { incr plain }
    if {![regexp {^sky130_fd_sc_hd__sdf} $master]} continue
    if {[regexp {^spare_.+_[0-9]+_(sdfrtp_1|sdfstp_1)$} $name -> kind] && $master eq "sky130_fd_sc_hd__$kind"} {
        if {[dict exists $used $name]} {
            incr used_flops
        } else {
            incr spares
            if {[dict exists $chained $name]} { incr chained_spares }
            continue
        }
    }
    incr scan
    if {![dict exists $chained $name]} { lappend off_chain $name }
}
puts "SPARES $spares spare flops, kept off the chains"
if {[dict size $used]} {
    puts "SPARES $used_flops used spare flops, counted as scan flops"
}
verdict [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain flops"
foreach name [lrange [lsort $off_chain] 0 9] {
    puts "  $name is on no chain"
}
verdict [expr {[llength $off_chain] == 0 && $entries == $scan}] \
    "[expr {$scan - [llength $off_chain]}] of $scan scan flops on chains 8 and 9, $entries chain entries"
verdict [expr {$chained_spares == 0}] "$chained_spares spare flops in chains"

# UTILIZATION OF THE TOP'S ROWS
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
verdict [expr {$utilization < 100.0 * $::env(PLACE_DENSITY)}] \
    [format "top rows %.1f%% used (%.0f of %.0f um2)" $utilization $cell_area $row_area]

# ROUTING LAYERS
verdict [expr {$::env(MAX_ROUTING_LAYER) eq "met5"}] "top routes up to $::env(MAX_ROUTING_LAYER)"

if {$failures} {
    puts "ERROR $failures checks failed"
    exit 1
}
puts "PASS all floorplan checks"
