# LONG BUSES
# Each bus is found from the drivers at its ends: a partition pin or a
# register, by instance and pin name, followed through repeaters. The north
# spine's met3 carries the column wrap, its met1 the load bus, the perf
# strobes and the bottom-row chain, which hop between stations. The depth
# chain has the south spine's met3 to itself. Lengths are the longest run
# between registers. The links and the wrap copy name no drivers and are
# not held: the links cross their channel between facing met3 pins, and the
# wrap copy stays in the west strip.
set ::bus_plan {
    links {
        layers met3
        length 30
    }
    wrap {
        drivers {{{^U3_col_column_module$} {^O_right_}}}
        layers met3-met4
        length 3600
    }
    wrap_copy {
        layers met1-met3
        length 200
    }
    load {
        drivers {
            {{^U_tile_sequencer_module\.S_root_} .}
            {{^U_tile_sequencer_module\.U\d_col_sequencer_station_block\.} .}
        }
        layers met1-met2
        length 1900
    }
    perf {
        drivers {{{^U\d_col_column_module$} {^O_perf_}}}
        layers met1-met2
        length 2000
    }
    bottom_row {
        drivers {
            {{^U\d_col_column_module$} {^O_down_}}
            {{^U_msg_msgstore_module\.U\d_col_msgstore_merge_block\.} .}
        }
        layers met1-met2
        length 830
    }
    depth {
        drivers {
            {{^U\d_col_column_module$} {^O_depth_}}
            {{^U_out_depth_module\.U\d_col_depth_merge_block\.} .}
        }
        layers met3-met4
        length 830
    }
}

# PORT NETS
# Scan chains 0 to 7 run between the west-edge pins and the partitions'
# north pins, up to 3.7 mm, and a port keeps only what its 5.4 ns budget
# leaves of the period. At placement repair had built them from 5 to 8 cells
# of every size (3.97 ns on IO_scan_in[4]), and on the global routes it put
# weak cells into them again, so the stage count, not the wire, set the
# delay. Each net gets a chain of its own after global placement, one inv_16
# about every 800 um, which keeps the slew under 0.2 ns at ss on met4 and
# met5, and the nets are held to those layers. The bus table reads only the
# buses above, since these nets start at a port.
set ::port_plan {
    scan {
        ports {^IO_scan_(in|out)\[[0-7]\]$}
        layers met4-met5
        repeater sky130_fd_sc_hd__inv_16
        spacing 800
    }
}

# REPEATERS
# Repair builds the long runs from inverters. An inv_4 at ss_100C_1v60 keeps
# the slew within 0.375 ns, half the 0.75 ns limit, over this much wire of
# the bus's horizontal layer and the next inv_4's input.
set ::repeater_cell sky130_fd_sc_hd__inv_4
set ::repeater_spacing {met1 380 met3 340}

proc is_repeater {inst} {
    regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)} [[$inst getMaster] getName]
}

# Nets from one driver pin, through every repeater behind it.
proc repeated_nets {iterm} {
    set nets {}
    set front [list $iterm]
    while {[llength $front]} {
        set front [lassign $front driver]
        set net [$driver getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net in $nets} {
            continue
        }
        lappend nets $net
        foreach load [$net getITerms] {
            if {[$load isOutputSignal] || ![is_repeater [$load getInst]]} {
                continue
            }
            foreach output [[$load getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    lappend front $output
                }
            }
        }
    }
    return $nets
}

# Half perimeter of the cells on a net, in microns. A partition counts with
# its whole outline, so a net at a partition pin always reaches the length.
proc net_span {net} {
    set block [ord::get_db_block]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} {
        return 0
    }
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])
        / double([$block getDbUnitsPerMicron])}
}

# The runs between stations, registers and partitions are held, and so are
# the drops to the partition pins. A station's own short nets keep every
# layer for its cells' pins.
set ::bus_hold_length 100.0

proc bus_nets {bus} {
    global bus_plan
    set block [ord::get_db_block]
    set nets {}
    foreach driver [dict get $bus_plan $bus drivers] {
        lassign $driver inst_pattern pin_pattern
        foreach inst [$block getInsts] {
            if {![regexp $inst_pattern [$inst getName]] || [is_repeater $inst]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [regexp $pin_pattern [[$iterm getMTerm] getName]]} {
                    foreach net [repeated_nets $iterm] {
                        if {[net_span $net] >= $::bus_hold_length} {
                            lappend nets $net
                        }
                    }
                }
            }
        }
    }
    lsort -unique $nets
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Nets between a port and the first register or partition pin, through
# every repeater on the way, each at least the hold length long.
proc port_nets {entry} {
    set block [ord::get_db_block]
    set pattern [dict get $::port_plan $entry ports]
    set nets {}
    set ports 0
    foreach bterm [$block getBTerms] {
        if {![regexp $pattern [$bterm getName]]} {
            continue
        }
        incr ports
        set net [$bterm getNet]
        set start [net_driver $net]
        while {$start ne "" && [is_repeater [$start getInst]]} {
            set net [[[$start getInst] findITerm A] getNet]
            set start [net_driver $net]
        }
        if {$start ne ""} {
            set found [repeated_nets $start]
        } else {
            set found [list $net]
            foreach load [$net getITerms] {
                if {[is_repeater [$load getInst]]} {
                    foreach output [[$load getInst] getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend found {*}[repeated_nets $output]
                        }
                    }
                }
            }
        }
        foreach net $found {
            if {[net_span $net] >= $::bus_hold_length} {
                lappend nets $net
            }
        }
    }
    if {$ports == 0} {
        error "port nets: no port matches $pattern"
    }
    lsort -unique $nets
}
