source [file join [file dirname [info script]] clock_port.tcl]
set block [ord::get_db_block]

# LEAVES OF THE FLOP TREE
# A leaf is a net that a tree cell drives and that clocks top flops of core_clk
# directly, not through a clock gate.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|bufinv|invlp)_} [[$driver getMaster] getName]] \
                && [clock_port $net {A}] eq "IO_core_clk"} {
            lassign [$driver getLocation] x y
            dict set leaves [$net getName] [list $net $x $y]
        }
    }
}
if {[dict size $leaves] == 0} {
    error "clock tree: no leaf net of IO_core_clk found"
}

# SRAM CLOCK ENTRIES ON THE FLOP TREE
# Each SRAM's clock gate takes the place of a leaf buffer: its clock pin goes
# on the input net of the nearest leaf driver, and the gate is placed beside
# the SRAM clock pin, so that the macro is clocked with the flops of its
# launch and capture registers. An SRAM clock pin without a gate gets a copy
# of that leaf driver beside it instead. Port 1 clocks are tied low in the RTL.
# A long wire on the leaf's input net would make every sibling leaf late, so
# a far pin's entry is fed by a copy of the driver one level up, placed
# beside that driver, which drives the long wire alone. The pin then has as
# many stages as the flops.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc copy_cell {block master name x y input} {
    set cell [odb::dbInst_create $block $master $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    # The net takes its own name: a net named as its driver is not legal
    # Verilog once the netlist is written out.
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        } elseif {[$iterm isInputSignal]} {
            $iterm connect $input
        }
    }
    set_dont_touch [get_cells $name]
    return $output
}

set dbu [$block getDbUnitsPerMicron]
set near [expr {150 * $dbu}]
set hung 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        continue
    }
    set pin [$inst findITerm clk0]
    set gate ""
    if {[$pin getNet] ne "NULL"} {
        set gate [driver_of [$pin getNet]]
        if {$gate eq "" || [[$gate findITerm CLK] getNet] ne "NULL"} {
            error "clock tree: [$inst getName]/clk0 is already on [[$pin getNet] getName]"
        }
    }
    lassign [$pin getAvgXY] found x y
    set best ""
    dict for {name leaf} $leaves {
        lassign $leaf net leaf_x leaf_y
        set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    set leaf_driver [driver_of $best]
    set feed [[$leaf_driver findITerm A] getNet]
    set fed ""
    if {$best_gap > $near} {
        set parent [driver_of $feed]
        if {$parent eq "" || [$parent findITerm A] eq "NULL"} {
            error "clock tree: [$leaf_driver getName] has no buffer in front of it"
        }
        lassign [$parent getLocation] parent_x parent_y
        set feed [copy_cell $block [$parent getMaster] "sram_clock_feed_$hung" $parent_x $parent_y \
            [[$parent findITerm A] getNet]]
        set fed ", fed from a copy of [$parent getName]"
    }
    if {$gate ne ""} {
        [$gate findITerm CLK] connect $feed
        # The smallest gate gave the SRAM clock pin 155 ps of slew at the
        # typical corner, over sign-off's 150 ps.
        $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
        $gate setLocation $x $y
        set_dont_touch [get_cells [$gate getName]]
        set entry "behind [$gate getName], in place of"
    } else {
        $pin connect [copy_cell $block [$leaf_driver getMaster] "sram_clock_leaf_$hung" $x $y $feed]
        set entry "on a copy of"
    }
    puts [format "clock tree: %s/clk0 %s %s, %.0f um from it%s" [$inst getName] $entry \
        [$leaf_driver getName] [expr {double($best_gap) / $dbu}] $fed]
    incr hung
}
puts "clock tree: $hung SRAM clock pins on the flop tree"
global_connect
detailed_placement

source $::env(PROJECT_DIR)/flow/common/post_cts.tcl
