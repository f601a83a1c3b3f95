# SCAN CHAIN STITCH
# Two chains split the flops into a west and an east half. Each chain runs
# down the west part of its half in rows of 20 um, back up the east part, and
# so starts and ends near its ports on the north edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {20 * $dbu}]

set flops {}
set spares 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match sky130_fd_sc_hd__sdf* $master_name]} {
        continue
    }
    set name [$inst getName]

    # Spare flops have their clock and scan enable tied and stay off the
    # chains. Only the name pattern with its own master counts as a spare.
    if {[regexp {^spare_.+_[0-9]+_(sdfrtp_1|sdfstp_1)$} $name -> kind]
            && $master_name eq "sky130_fd_sc_hd__$kind"} {
        incr spares
        continue
    }

    # A falling-edge flop would need a lockup latch, which no chain has.
    if {[regexp {_(rtn|bbn)_} $master_name]} {
        error "scan stitch: $name is a falling-edge flop"
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        error "scan stitch: $name has no clock net"
    }
    foreach iterm [$clock getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] in {HI LO}} {
            error "scan stitch: $name has its clock tied to [[$iterm getInst] getName]"
        }
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
puts "scan stitch: $spares spare flops left out of the chains"
if {[llength $flops] < 4} {
    error "scan stitch: only [llength $flops] scan flops found"
}

proc serpentine {flops band descending} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set order [lsort -integer [dict keys $rows]]
    if {$descending} {
        set order [lreverse $order]
    }
    set result {}
    set leftward 0
    foreach row $order {
        set sorted [lsort -integer -index 1 [dict get $rows $row]]
        if {$leftward} {
            set sorted [lreverse $sorted]
        }
        lappend result {*}$sorted
        set leftward [expr {!$leftward}]
    }
    return $result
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

set by_x [lsort -integer -index 1 $flops]
set half [expr {[llength $by_x] / 2}]
set halves [list [lrange $by_x 0 $half-1] [lrange $by_x $half end]]

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain {0 1} members $halves {
    set quarter [expr {[llength $members] / 2}]
    set order [concat \
        [serpentine [lrange $members 0 $quarter-1] $band 1] \
        [serpentine [lrange $members $quarter end] $band 0]]

    # No chain may end on a synchronizer's first stage.
    if {[string match *_1buf* [[lindex $order end 0] getName]]} {
        set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }

    # SCAN INPUT
    set scan_in [$block findBTerm "I_scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $previous
    }

    # CHAIN
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
            $q connect $previous
        }
        puts $chain_file "$chain [$inst getName]"
    }

    # SCAN OUTPUT
    # The port leaves its tie and takes the last flop's output.
    set scan_out [$block findBTerm "O_scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL"} {
        remove_undriven_tree $tied
    }
    puts "scan stitch: chain $chain holds [llength $order] flops"
}
close $chain_file
