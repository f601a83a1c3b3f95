# TOP SCAN CHAINS
# Chains 0 to 7 run through the partitions and are wired in the RTL. The top's
# own flops form chain 8 (core_clk) and chain 9 (apb_clk), each ordered by
# location from its ports on the west edge and back.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] clock_port.tcl]

# FLOPS BY CLOCK
set chain_clock {8 IO_core_clk 9 IO_apb_clk}
set members {8 {} 9 {}}
set spares 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match sky130_fd_sc_hd__sdf* $master_name]} {
        continue
    }

    # Spare flops have their clock and scan enable tied and stay off the
    # chains. Only the name pattern with its own master counts as a spare.
    if {[regexp {^spare_.+_[0-9]+_(sdfrtp_1|sdfstp_1)$} [$inst getName] -> kind]
            && $master_name eq "sky130_fd_sc_hd__$kind"} {
        incr spares
        continue
    }

    # A falling-edge flop would need a lockup latch, which no chain has.
    if {[regexp {_(rtn|bbn)_} $master_name]} {
        error "scan stitch: [$inst getName] is a falling-edge flop"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set port [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
    set chain ""
    dict for {index name} $chain_clock {
        if {$port eq $name} {
            set chain $index
        }
    }
    if {$chain eq ""} {
        error "scan stitch: [$inst getName] is clocked from '$port', not from a clock port"
    }
    lassign [$inst getLocation] x y
    dict lappend members $chain [list $inst $x $y]
}
puts "scan stitch: $spares spare flops left out of the chains"

proc distance {x0 y0 x1 y1} {
    expr {abs($x0 - $x1) + abs($y0 - $y1)}
}

# NEAREST-NEIGHBOUR TOUR
# Flops sit in buckets of 40 um. From the port the tour always takes the
# nearest flop left, searching rings of buckets outwards.
proc tour {flops start_x start_y bucket} {
    set buckets {}
    set index 0
    foreach flop $flops {
        lassign $flop inst x y
        dict lappend buckets "[expr {$x / $bucket}],[expr {$y / $bucket}]" $index
        incr index
    }
    set order {}
    set x $start_x
    set y $start_y
    set left [llength $flops]
    while {$left > 0} {
        set column [expr {$x / $bucket}]
        set row [expr {$y / $bucket}]
        set best ""
        set best_distance 0
        for {set ring 0} {$best eq "" || ($ring - 1) * $bucket <= $best_distance} {incr ring} {
            for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
                for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                    if {abs($i - $column) != $ring && abs($j - $row) != $ring} {
                        continue
                    }
                    if {![dict exists $buckets "$i,$j"]} {
                        continue
                    }
                    foreach candidate [dict get $buckets "$i,$j"] {
                        lassign [lindex $flops $candidate] inst cx cy
                        set gap [distance $x $y $cx $cy]
                        if {$best eq "" || $gap < $best_distance} {
                            set best $candidate
                            set best_distance $gap
                            set best_key "$i,$j"
                        }
                    }
                }
            }
        }
        set remaining [lsearch -all -inline -not -exact [dict get $buckets $best_key] $best]
        if {[llength $remaining]} {
            dict set buckets $best_key $remaining
        } else {
            dict unset buckets $best_key
        }
        lappend order [lindex $flops $best]
        lassign [lindex $flops $best] inst x y
        incr left -1
    }
    return $order
}

# A synchronizer's first stage, or a handshake's first sample, must not drive
# a scan output port.
proc first_stage {flop} {
    string match *_1buf* [[lindex $flop 0] getName]
}

# Closes the tour into a loop and opens it again at the link whose ends lie
# nearest the ports, so that the chain leaves and returns at the west edge.
proc open_loop {order port_x port_y} {
    set count [llength $order]
    set best ""
    for {set k 0} {$k < $count} {incr k} {
        set next [expr {($k + 1) % $count}]
        lassign [lindex $order $k] a ax ay
        lassign [lindex $order $next] b bx by
        set cost [expr {[distance $port_x $port_y $ax $ay] + [distance $port_x $port_y $bx $by] - [distance $ax $ay $bx $by]}]
        if {$best ne "" && $cost >= $best_cost} {
            continue
        }
        if {![first_stage [lindex $order $k]]} {
            lassign [list "$k forward" $cost] best best_cost
        } elseif {![first_stage [lindex $order $next]]} {
            lassign [list "$k reverse" $cost] best best_cost
        }
    }
    if {$best eq ""} {
        error "scan stitch: every possible chain end is a first synchronizer stage"
    }
    lassign $best k direction
    set forward [concat [lrange $order [expr {$k + 1}] end] [lrange $order 0 $k]]
    return [expr {$direction eq "forward" ? $forward : [lreverse $forward]}]
}

# Removes a net that no longer has a load, with the buffers and ties that
# drove only it.
proc remove_undriven_tree {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach driver $drivers {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_undriven_tree $input
    }
}

# STITCH
set order_file [open $::env(RESULTS_DIR)/scan_order.txt w]
set length_file [open $::env(RESULTS_DIR)/scan_lengths.txt w]
foreach chain {8 9} {
    set flops [dict get $members $chain]
    if {[llength $flops] < 4} {
        error "scan stitch: chain $chain has only [llength $flops] flops"
    }
    set scan_in [$block findBTerm "IO_scan_in\[$chain\]"]
    set scan_out [$block findBTerm "IO_scan_out\[$chain\]"]
    set pin_box [$scan_in getBBox]
    set port_x [$pin_box xMin]
    set port_y [$pin_box yMin]
    set order [open_loop [tour $flops $port_x $port_y [expr {40 * $dbu}]] $port_x $port_y]

    # SCAN INPUT
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $previous
    }

    # CHAIN
    set position 0
    set wire 0
    lassign [list $port_x $port_y] last_x last_y
    foreach flop $order {
        lassign $flop inst x y
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
            $q connect $previous
        }
        set wire [expr {$wire + [distance $last_x $last_y $x $y]}]
        lassign [list $x $y] last_x last_y
        puts $order_file "$chain $position [$inst getName]"
        incr position
    }

    # SCAN OUTPUT
    # The port leaves its tie and takes the last flop's output.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL"} {
        remove_undriven_tree $tied
    }
    set wire [expr {$wire + [distance $last_x $last_y $port_x $port_y]}]
    puts $length_file "$chain [dict get $chain_clock $chain] [llength $order]"
    puts [format "scan stitch: chain %d on %s holds %d flops, %.0f um between them" \
        $chain [dict get $chain_clock $chain] [llength $order] [expr {double($wire) / $dbu}]]
}
close $order_file
close $length_file
