source flow/common/open_placed.tcl
source flow/eco/change_list.tcl
set used [change_list_used]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc check {condition text} {
    if {$condition} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

# UTILIZATION
set cell_area 0.0
set outside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
check [expr {$utilization <= 50.0}] [format "placed utilization %.2f%% (at most 50%%)" $utilization]

# KEEP-OUTS
# The ring between core and die edge stays free of cells, so that
# neighbouring partitions and the top's channels never meet a cell.
check [expr {$outside == 0}] "$outside cells outside the core"

# PIN SIDES
proc pin_side {bterm} {
    global die
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set best west
    foreach {side gap} $gaps {
        if {$gap < [dict get $gaps $best]} {
            set best $side
        }
    }
    return [list $best $y [[$box getTechLayer] getName]]
}
set sides {
    west {I_left_* O_left_*}
    east {I_right_* O_right_*}
    north {I_load_* O_down_* I_tile_start I_column_odd I_cfg_* O_perf_* I_core_clk I_rst_n I_scan_* O_scan_out*}
    south {O_depth_*}
}
set misplaced 0
set unplaced 0
set top_layer [$tech findLayer $env(ROUTING_TOP)]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {![llength [$bterm getBPins]]} {
        incr unplaced
        continue
    }
    lassign [pin_side $bterm] side y layer
    set pin_y($name) $y
    set wanted ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    if {$side ne $wanted || [[$tech findLayer $layer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        if {[incr misplaced] <= 10} {
            puts "  $name is on the $side edge in $layer, wanted $wanted"
        }
    }
}
check [expr {$misplaced == 0 && $unplaced == 0}] "pin sides: $misplaced misplaced, $unplaced unplaced"

# Abutment of one master with itself: each output of the east link sits at
# the height of the matching input of the west link, and the other way round.
set unmatched 0
foreach {from to} {O_right I_left I_right O_left} {
    foreach name [array names pin_y ${from}_*] {
        set partner [string map [list $from $to] $name]
        if {![info exists pin_y($partner)] || $pin_y($partner) != $pin_y($name)} {
            incr unmatched
        }
    }
}
check [expr {$unmatched == 0 && [llength [array names pin_y O_right_*]] > 0}] \
    "link pins in line across the channel: $unmatched unmatched"

# ROUTING LAYERS
set high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [$wire getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
                incr high
            }
        }
    }
}
check [expr {$high == 0}] "$high supply shapes above $env(ROUTING_TOP)"
check [expr {$env(ROUTING_TOP) eq "met4"}] "flow routes up to $env(ROUTING_TOP) (met4 for a partition)"

# MACRO ORIENTATION
set turned 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 MX}} {
        incr turned
    }
}
check [expr {$turned == 0}] "$turned macros outside orientations R0 and MX"

# SCAN CHAINS
# Two chains, every scan flop in exactly one, linked Q to SCD from the
# chain's input port to its output port, none ending on a synchronizer's
# first stage.
set chain_file $env(RESULTS_DIR)/scan_chains.txt
set chains {}
if {[file exists $chain_file]} {
    set handle [open $chain_file]
    foreach line [split [string trim [read $handle]] \n] {
        dict lappend chains [lindex $line 0] [lindex $line 1]
    }
    close $handle
}
check [expr {[dict size $chains] == 2}] "[dict size $chains] scan chains (2 wanted)"

# Spare flops are on no chain. A spare is found by its name, and its name
# must end in its own master. A spare flop that the change list in
# SPARE_CHANGES uses is a scan flop like any other.
set scan_flops {}
set spare_flops {}
set used_flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match sky130_fd_sc_hd__sdf* $master_name]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^spare_.+_[0-9]+_(sdfrtp_1|sdfstp_1)$} $name -> kind]
            && $master_name eq "sky130_fd_sc_hd__$kind" && ![dict exists $used $name]} {
        dict set spare_flops $name 1
    } else {
        dict set scan_flops $name 1
        incr used_flops [dict exists $used $name]
    }
}
puts "SPARES [dict size $spare_flops] spare flops, kept off the chains"
if {[dict size $used]} {
    puts "SPARES $used_flops used spare flops, counted as scan flops"
}

# Repair may put buffers on a link, so a link is followed back through
# buffers and delay cells, never through an inverter or logic.
proc link_source {net} {
    for {set hops 0} {$hops < 8} {incr hops} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} \
                [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

set listed 0
set broken 0
set chained {}
foreach chain [dict keys $chains] {
    set members [dict get $chains $chain]
    incr listed [llength $members]
    foreach name $members {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            dict set chained [$inst getName] 1
        }
    }
    set previous [[$block findBTerm "I_scan_in\[$chain\]"] getNet]
    set intact 1
    foreach name $members {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [link_source [[$inst findITerm SCD] getNet]] ne $previous} {
            set intact 0
            break
        }
        set previous [[$inst findITerm Q] getNet]
    }
    if {$intact && [link_source [[$block findBTerm "O_scan_out\[$chain\]"] getNet]] ne $previous} {
        set intact 0
    }
    incr broken [expr {!$intact}]
    check [expr {![string match *_1buf* [lindex $members end]]}] \
        "chain $chain ends on [lindex $members end]"
}

set off_chain {}
foreach name [lsort [dict keys $scan_flops]] {
    if {![dict exists $chained $name]} {
        lappend off_chain $name
    }
}
foreach name [lrange $off_chain 0 9] {
    puts "  $name is on no chain"
}
set in_chains [expr {[dict size $scan_flops] - [llength $off_chain]}]
check [expr {$in_chains == [dict size $scan_flops] && $listed == $in_chains && $in_chains > 0}] \
    "$in_chains of [dict size $scan_flops] scan flops in chains, $listed chain entries"
set chained_spares 0
foreach name [dict keys $spare_flops] {
    if {[dict exists $chained $name]} {
        incr chained_spares
    }
}
check [expr {$chained_spares == 0}] "$chained_spares spare flops in chains"
check [expr {$broken == 0}] "$broken chains with a broken link"

if {$failures > 0} {
    puts "FAIL $failures floorplan checks failed"
    exit 1
}
puts "PASS all floorplan checks"
