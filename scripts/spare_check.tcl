source [file join [file dirname [info script]] .. flow common spares.tcl]
source [file join [file dirname [info script]] .. flow eco change_list.tcl]
source $env(SPARE_PLAN)
set used [change_list_used]
read_db $env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# REACH
# The APB group must lie within 60 um of the APB registers, other clusters
# within 100 um of their region. Every unused spare flop must also have a
# flop on a free-running leaf of its cluster's first clock within the ECO
# stage's clock reach, and enough of them one of each further clock.
set reach(apb) 60
set reach(general) 100
set free_pins {}

proc region_points {query} {
    set block [ord::get_db_block]
    set points {}
    switch -- [lindex $query 0] {
        registers {
            foreach inst [$block getInsts] {
                set name [$inst getName]
                if {![string match spare_* $name] && [regexp -- [lindex $query 1] $name] && [spare_is_register $inst]} {
                    lappend points [$inst getLocation]
                }
            }
        }
        pins {
            lassign [lrange $query 1 2] inst_name pattern
            foreach iterm [[$block findInst $inst_name] getITerms] {
                if {[regexp -- $pattern [[$iterm getMTerm] getName]]} {
                    lassign [$iterm getAvgXY] found x y
                    if {$found} {
                        lappend points [list $x $y]
                    }
                }
            }
        }
    }
    return $points
}

# EXPECTED SPARES
set expected {}
set total_cells 0
set total_area 0.0
set total_flops 0
set used_cells 0
set used_flops 0
set unused_cells 0
foreach entry $spare_plan {
    lassign $entry cluster kind clocks query
    set reached {}
    foreach clock_port $clocks {
        if {![dict exists $free_pins $clock_port]} {
            dict set free_pins $clock_port [spare_free_running_pins $clock_port]
            puts "clock $clock_port: [llength [dict get $free_pins $clock_port]] free-running flop clock pins"
        }
        if {![llength [dict get $free_pins $clock_port]]} {
            fail "$cluster: no flop on a free-running leaf of $clock_port"
        }
        dict set reached $clock_port 0
    }
    set points [region_points $query]
    if {[llength $points] == 0} {
        fail "$cluster: no register or pin matches its region"
        continue
    }
    set cells [spare_cluster_cells $cluster $kind]
    set ties {}
    foreach cell $cells {
        lassign $cell name master_name tie
        if {$master_name eq "conb_1"} {
            dict set ties $tie $name
        }
    }
    set area 0.0
    set farthest 0.0
    set flops 0
    set leaf_farthest 0.0
    set leaf_name ""
    foreach cell $cells {
        lassign $cell name master_name tie
        dict set expected $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "$name missing"
            continue
        }
        set master [$inst getMaster]
        if {[$master getName] ne "${::spare_library}__$master_name"} {
            fail "$name is [$master getName]"
        }
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
            fail "$name is [$inst getPlacementStatus]"
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set is_flop [string match sdf* $master_name]
        incr flops $is_flop
        set tie_inst [$block findInst [dict get $ties $tie]]

        # Used spares
        if {[dict exists $used $name]} {
            incr used_cells
            incr used_flops $is_flop
            if {[$inst isDoNotTouch]} {
                fail "$name is used and still dont-touch"
            }
            set listed [dict get $used $name pins]
            set changed 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                set net_name [expr {$net eq "NULL" ? "" : [change_list_name [$net getName]]}]
                if {![dict exists $listed $pin]} {
                    fail "$name/$pin is not in the change list"
                } elseif {$net_name ne [dict get $listed $pin]} {
                    fail "$name/$pin is on '$net_name', listed on [dict get $listed $pin]"
                }
                if {[$iterm isInputSignal]} {
                    if {$tie_inst eq "NULL" || $net ne [[$tie_inst findITerm [spare_tie_level $pin]] getNet]} {
                        set changed 1
                    }
                } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    set changed 1
                }
            }
            foreach pin [dict keys $listed] {
                if {[$inst findITerm $pin] eq "NULL"} {
                    fail "$name has no pin $pin, which the change list names"
                }
            }
            if {!$changed} {
                fail "$name is in the change list but still on its ties with open outputs"
            }
        } else {
            incr unused_cells
            if {[$inst isDoNotTouch] == $is_flop} {
                fail "$name dont-touch is [$inst isDoNotTouch]"
            }

            # Ties and open outputs
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set pin [[$iterm getMTerm] getName]
                    set net [$iterm getNet]
                    set want [spare_tie_level $pin]
                    if {$net eq "NULL" || $tie_inst eq "NULL" || [[$tie_inst findITerm $want] getNet] ne $net} {
                        fail "$name/$pin is not on [dict get $ties $tie]/$want"
                    }
                } elseif {[$iterm isOutputSignal] && $master_name ne "conb_1"} {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                        fail "$name/[[$iterm getMTerm] getName] drives [$net getName]"
                    }
                }
            }
        }

        # Tie nets keep their dont-touch mark after a change.
        if {[dict size $used] && $master_name eq "conb_1"} {
            foreach level {HI LO} {
                set net [[$inst findITerm $level] getNet]
                if {$net eq "NULL" || ![$net isDoNotTouch]} {
                    fail "$name/$level net is not dont-touch"
                }
            }
        }

        # Leaves of an unused spare flop
        if {$is_flop && ![dict exists $used $name]} {
            lassign [[$inst findITerm CLK] getAvgXY] found x y
            if {!$found} {
                fail "$name has no clock pin shape"
                continue
            }
            foreach clock_port $clocks {
                set leaf ""
                foreach pin [dict get $free_pins $clock_port] {
                    set distance [expr {(abs([lindex $pin 0] - $x) + abs([lindex $pin 1] - $y)) / double($dbu)}]
                    if {$leaf eq "" || $distance < [lindex $leaf 0]} {
                        set leaf [list $distance [lindex $pin 3] [[lindex $pin 2] getName]]
                    }
                }
                if {$leaf eq ""} {
                    continue
                }
                lassign $leaf distance leaf_net flop
                puts [format "leaf %-9s %-26s %5.1f um to %s on %s" $cluster $name $distance $flop $leaf_net]
                if {$distance <= $::spare_clock_reach} {
                    dict incr reached $clock_port
                }
                if {$clock_port ne [lindex $clocks 0]} {
                    continue
                }
                if {$distance > $leaf_farthest} {
                    set leaf_farthest $distance
                    set leaf_name $leaf_net
                }
                if {$distance > $::spare_clock_reach} {
                    fail "$name: nearest free-running $clock_port flop lies [format %.1f $distance] um away, over $::spare_clock_reach um"
                }
            }
        }

        # Reach
        lassign [$inst getLocation] x y
        set nearest ""
        foreach point $points {
            set distance [expr {(abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)) / double($dbu)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
        }
    }
    foreach clock_port [lrange $clocks 1 end] {
        if {[dict get $reached $clock_port] < $::spare_other_clock_flops} {
            fail "$cluster: [dict get $reached $clock_port] spare flops within $::spare_clock_reach um of a free-running $clock_port flop, fewer than $::spare_other_clock_flops"
        }
    }
    if {$farthest > $reach($kind)} {
        fail "$cluster: a spare lies [format %.1f $farthest] um from its region, over $reach($kind) um"
    }
    set counts [join [lmap clock_port $clocks { format "%d on %s" [dict get $reached $clock_port] $clock_port }] ", "]
    puts [format "cluster %-9s %3d cells %2d flops %7.1f um2, farthest %5.1f um from its region, spare flops within %4.1f um of %s (%s)" \
        $cluster [llength $cells] $flops $area $farthest $leaf_farthest $leaf_name $counts]
    incr total_cells [llength $cells]
    incr total_flops $flops
    set total_area [expr {$total_area + $area}]
}

# UNPLANNED SPARES
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $expected [$inst getName]]} {
        fail "[$inst getName] is not in the plan"
    }
}

foreach name [dict keys $used] {
    if {![dict exists $expected $name]} {
        fail "$name is in the change list but is no planned spare"
    }
}

puts [format "spares %d cells, %d flops, %.1f um2 in %d clusters" $total_cells $total_flops $total_area [llength $spare_plan]]
if {[dict size $used]} {
    puts "spares used $used_cells cells, $used_flops flops, as $env(SPARE_CHANGES) lists"
    puts "spares unused $unused_cells cells"
}
if {$failures > 0} {
    puts "FAIL spares: $failures faults in $env(CHECK_DB)"
    exit 1
}
puts "PASS spares in $env(CHECK_DB)"
