# PARTITION RESET BRANCH
# The partitions' reset pins hung deep in the top's reset tree of 5,800 flops,
# and in shift mode the bypass from IO_core_rst_n missed its one-period bound
# there, since the bypass multiplexer sits at the middle of that tree. The
# partitions get a copy of the multiplexer of their own, on the same inputs,
# which placement puts between the port and the partitions.
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The net above the buffers that synthesis put in front of a pin.
proc unbuffered {net} {
    while {[set driver [driver_of $net]] ne "" \
            && [regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$driver getMaster] getName]]} {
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
    if {$driver eq "" || ![regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$driver getMaster] getName]]} {
        return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    remove_unloaded $input
}

set reset_net ""
set pins {}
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
    lappend pins $iterm
}
if {[llength $pins] != 4} {
    error "reset branch: [llength $pins] partition reset pins, expected 4"
}
set driver [driver_of $reset_net]
if {$driver eq ""} {
    error "reset branch: [$reset_net getName] has no driving cell"
}

set copy [odb::dbInst_create $block [$driver getMaster] column_reset_select]
lassign [$driver getLocation] x y
$copy setLocation $x $y
$copy setPlacementStatus PLACED
foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
}
set branch [odb::dbNet_create $block column_reset]
foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal]} {
        $iterm connect $branch
    }
}
foreach iterm $pins {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $branch
    remove_unloaded $old
}
puts "reset branch: 4 partition reset pins moved from [$reset_net getName] to a copy of [$driver getName] ([[$driver getMaster] getName])"
