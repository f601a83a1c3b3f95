# SPARE CELL MIXES
# Cell and count for each kind of cluster. The general cluster holds a flop
# of each reset value so that a register resetting to 1 needs no inverted
# copy. The APB group holds release 1.1's interrupt as the integration notes
# map it onto these kinds, with an o21ai_2 as NOR and an xor2_2 as inverter.
set ::spare_mix(general) {
    nand2_2 4 nor2_2 2 inv_2 2 mux2_2 1 xor2_2 1 a21oi_2 1 o21ai_2 1
    sdfrtp_1 1 sdfstp_1 1 buf_4 1 dlygate4sd3_1 1
}
set ::spare_mix(apb) {
    sdfrtp_1 12 sdfstp_1 6 mux2_2 10 dlygate4sd3_1 12 nand2_2 33 nor2_2 13 inv_2 10
    xor2_2 4 a21oi_2 4 o21ai_2 4 buf_4 3
}
set ::spare_ties(general) 1
set ::spare_ties(apb) 6
set ::spare_flops_per_line(general) 1
set ::spare_flops_per_line(apb) 2
set ::spare_library sky130_fd_sc_hd

# A change may clock a spare flop only from a free-running leaf that already
# has a flop clock pin this close to the spare's own, as the ECO stage's
# clock check in flow/eco/edit.tcl accepts. Keep the two equal. Every spare
# flop must reach its cluster's first clock, and this many must reach each
# further clock, as release 1.1's two core_clk registers did.
set ::spare_clock_reach 22.0
set ::spare_other_clock_flops 2

# Reset and set pins take the tie's high output, every other input its low.
proc spare_tie_level {pin} {
    if {$pin in {RESET_B SET_B}} {
        return HI
    }
    return LO
}

# Names and masters of one cluster, in placement order, each tie ahead of the
# cells that it serves. Returns {name cell tie_index} triples.
proc spare_cluster_cells {cluster kind} {
    set cells {}
    foreach {cell count} $::spare_mix($kind) {
        for {set i 0} {$i < $count} {incr i} {
            lappend cells $cell
        }
    }
    set ties $::spare_ties($kind)
    set per_tie [expr {int(ceil(double([llength $cells]) / $ties))}]
    set result {}
    set index 0
    set position 0
    set tie -1
    foreach cell $cells {
        if {$position % $per_tie == 0} {
            set tie $index
            lappend result [list spare_${cluster}_${index}_conb_1 conb_1 $tie]
            incr index
        }
        lappend result [list spare_${cluster}_${index}_$cell $cell $tie]
        incr index
        incr position
    }
    return $result
}

proc spare_is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"
        && ([$master findMTerm Q] ne "NULL" || [$master findMTerm Q_N] ne "NULL")}]
}

proc spare_median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# CLOCK SOURCES
# A clock net is followed upstream through buffers and inverters. It is
# free-running when it reaches an input port that way, and gated when it
# meets a clock gate first. Returns the port's name, "gate" or "other".
proc spare_clock_port {net} {
    for {set hops 0} {$hops < 64} {incr hops} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return other
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[regexp {__s?dlclkp_} $cell]} {
            return gate
        }
        if {![regexp {__(clkbuf|buf|bufbuf|bufinv|clkinv|clkinvlp|inv)_[0-9]+$} $cell]} {
            return other
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return other
        }
    }
    return other
}

# Clock pins of every flop, spares left out, that the given port clocks
# through no gate: a list of {x y instance leaf} in database units.
proc spare_free_running_pins {clock_port} {
    set block [ord::get_db_block]
    set ports {}
    set pins {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] || ![spare_is_register $inst]} {
            continue
        }
        set iterm [$inst findITerm CLK]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {![dict exists $ports $net]} {
            dict set ports $net [spare_clock_port $net]
        }
        if {[dict get $ports $net] ne $clock_port} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [$inst getLocation] x y
        }
        lappend pins [list $x $y $inst [$net getName]]
    }
    return $pins
}

# REGION QUERIES
# A cluster is anchored on a free-running flop of its first clock in its
# unit, so that its spare flops start among the flops of a free-running
# leaf. The unit's free-running flops may be split into groups along x, and
# the anchor is the one nearest to the group's median, or to the middle of a
# macro's pins where the query names them. A flop with free-running
# neighbours wins over a nearer lone one, because legalization can push a
# lone flop away from the spares. With a second clock, the neighbours are
# counted on the clock that has fewer. No two anchors lie closer than the
# spacing, so that clusters of one unit do not pile up.
set ::spare_anchor_radius 15.0
set ::spare_anchor_neighbours 2
set ::spare_anchor_spacing 40.0
set ::spare_anchors {}
set ::spare_free_pins {}

proc spare_query_registers {clocks pattern {groups 1} {group 0} {toward {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach clock_port $clocks {
        if {![dict exists $::spare_free_pins $clock_port]} {
            dict set ::spare_free_pins $clock_port [spare_free_running_pins $clock_port]
        }
    }
    set clock_port [lindex $clocks 0]
    set free [dict get $::spare_free_pins $clock_port]
    set candidates {}
    foreach pin $free {
        if {[regexp -- $pattern [[lindex $pin 2] getName]]} {
            lappend candidates $pin
        }
    }
    if {[llength $candidates] < $groups} {
        error "spares: [llength $candidates] flops match $pattern on a free-running $clock_port leaf"
    }
    set candidates [lsort -integer -index 0 $candidates]
    set size [expr {double([llength $candidates]) / $groups}]
    set first [expr {int(round($group * $size))}]
    set last [expr {int(round(($group + 1) * $size)) - 1}]
    set chosen [lrange $candidates $first $last]
    if {[llength $toward]} {
        lassign [spare_locate $clocks $toward] reference_x reference_y
    } else {
        set reference_x [spare_median [lmap pin $chosen { lindex $pin 0 }]]
        set reference_y [spare_median [lmap pin $chosen { lindex $pin 1 }]]
    }

    set radius [expr {$::spare_anchor_radius * $dbu}]
    set spacing [expr {$::spare_anchor_spacing * $dbu}]
    set best ""
    foreach pin $candidates {
        lassign $pin x y inst
        set taken 0
        foreach anchor $::spare_anchors {
            if {abs([lindex $anchor 0] - $x) + abs([lindex $anchor 1] - $y) < $spacing} {
                set taken 1
            }
        }
        if {$taken} {
            continue
        }
        set neighbours ""
        foreach port $clocks {
            set count [expr {$port eq $clock_port ? -1 : 0}]
            foreach other [dict get $::spare_free_pins $port] {
                if {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) <= $radius} {
                    incr count
                }
            }
            if {$neighbours eq "" || $count < $neighbours} {
                set neighbours $count
            }
        }
        set distance [expr {abs($x - $reference_x) + abs($y - $reference_y)}]
        set score [list [expr {$pin in $chosen}] [expr {$neighbours >= $::spare_anchor_neighbours}] [expr {-$distance}]]
        if {$best eq "" || [spare_better $score [lindex $best 0]]} {
            set best [list $score $x $y [$inst getName] $neighbours $distance]
        }
    }
    if {$best eq ""} {
        error "spares: every free-running $clock_port flop of $pattern lies near another cluster"
    }
    lassign $best score x y anchor neighbours distance
    lappend ::spare_anchors [list $x $y]
    puts [format "spares: anchor %s, %d free-running flops within %.0f um, %.1f um from the region's point" \
        $anchor $neighbours $::spare_anchor_radius [expr {double($distance) / $dbu}]]
    return [list $x $y [llength $chosen]]
}

proc spare_better {score other} {
    foreach a $score b $other {
        if {$a != $b} {
            return [expr {$a > $b}]
        }
    }
    return 0
}

proc spare_query_pins {inst_name pattern offset_x offset_y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "spares: no instance $inst_name"
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {![regexp -- $pattern [[$iterm getMTerm] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        error "spares: no pin of $inst_name matches $pattern"
    }
    return [list [expr {[spare_median $xs] + int($offset_x * $dbu)}] \
        [expr {[spare_median $ys] + int($offset_y * $dbu)}] [llength $xs]]
}

proc spare_locate {clocks query} {
    set kind [lindex $query 0]
    switch -- $kind {
        registers { return [spare_query_registers $clocks {*}[lrange $query 1 end]] }
        pins { return [spare_query_pins {*}[lrange $query 1 end]] }
        default { error "spares: unknown query $kind" }
    }
}

# CREATION
# The flops are laid out in lines of their own in the rows next to the
# anchor's, each line centred on its clock pin, and the other cells in lines
# below and above them, with a gap of GAP sites after each cell. The anchor's own row
# gets no spare, because legalization pushed an anchor that the spares
# covered by over 20 um. Detailed placement legalizes them with the rest.
proc spare_pack {entries width step {most 0}} {
    set lines {}
    set line {}
    set x 0
    foreach entry $entries {
        set cell_width [[lindex $entry 3] getWidth]
        if {[llength $line] && ($x + $cell_width > $width || [llength $line] == $most)} {
            lappend lines $line
            set line {}
            set x 0
        }
        lappend line [list {*}$entry $x]
        set x [expr {$x + $cell_width + $step}]
    }
    if {[llength $line]} {
        lappend lines $line
    }
    return $lines
}

proc spare_create {cluster kind query clocks row_width gap} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    lassign [spare_locate $clocks $query] center_x center_y registers

    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    lassign [$row getOrigin] grid_x grid_y
    set orients {}
    foreach row [$block getRows] {
        dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
    }
    set row_count [dict size $orients]
    set core [$block getCoreArea]

    # Lines, flops in the middle
    set cells [spare_cluster_cells $cluster $kind]
    set flops {}
    set others {}
    foreach entry $cells {
        set master [$db findMaster ${::spare_library}__[lindex $entry 1]]
        if {[string match sdf* [lindex $entry 1]]} {
            lappend flops [list {*}$entry $master]
        } else {
            lappend others [list {*}$entry $master]
        }
    }
    set width [expr {int($row_width * $dbu)}]
    set step [expr {$gap * $site_width}]
    set flop_lines [spare_pack $flops $width $step $::spare_flops_per_line($kind)]
    set other_lines [spare_pack $others $width $step]
    set below [expr {[llength $other_lines] / 2}]
    set flops_below [expr {[llength $flop_lines] / 2}]
    set lines [concat [lrange $other_lines 0 $below-1] [lrange $flop_lines 0 $flops_below-1] [list {}] \
        [lrange $flop_lines $flops_below end] [lrange $other_lines $below end]]
    set middle [expr {$below + $flops_below}]

    # Offsets from the anchor, kept inside the rows
    set line0 [expr {int(floor(double($center_y - $grid_y) / $row_height)) - $middle}]
    set line0 [expr {max(0, min($line0, $row_count - [llength $lines]))}]
    set places {}
    set index 0
    foreach line $lines {
        if {![llength $line]} {
            incr index
            continue
        }
        set last [lindex $line end]
        set extent [expr {[lindex $last 4] + [[lindex $last 3] getWidth]}]
        if {[string match sdf* [lindex $line 0 1]]} {
            set first_pin [[[lindex $line 0 3] findMTerm CLK] getBBox]
            set last_pin [[[lindex $last 3] findMTerm CLK] getBBox]
            set middle_x [expr {([lindex $line 0 4] + [$first_pin xMin] + [lindex $last 4] + [$last_pin xMax]) / 2}]
        } else {
            set middle_x [expr {$extent / 2}]
        }
        set x0 [expr {max([$core xMin], min($center_x - $middle_x, [$core xMax] - $extent))}]
        foreach entry $line {
            set x [expr {$grid_x + (($x0 + [lindex $entry 4] - $grid_x) / $site_width) * $site_width}]
            dict set places [lindex $entry 0] [list $x [expr {$grid_y + ($line0 + $index) * $row_height}]]
        }
        incr index
    }

    set ties {}
    foreach entry $cells {
        lassign $entry name cell tie
        set master [$db findMaster ${::spare_library}__$cell]
        set inst [odb::dbInst_create $block $master $name]
        lassign [dict get $places $name] snapped y
        set orient R0
        if {[dict exists $orients $y]} {
            set orient [dict get $orients $y]
        }
        $inst setOrient $orient
        $inst setLocation $snapped $y
        $inst setPlacementStatus PLACED

        if {$cell eq "conb_1"} {
            foreach level {HI LO} {
                set net [odb::dbNet_create $block ${name}_[string tolower $level]]
                [$inst findITerm $level] connect $net
                dict set ties $tie $level $net
            }
            $inst setDoNotTouch 1
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set pin [[$iterm getMTerm] getName]
                $iterm connect [dict get $ties $tie [spare_tie_level $pin]]
            }
        }
        # The tree builder stops on a dont-touch flop, so the flops stay free.
        if {![string match sdf* $cell]} {
            $inst setDoNotTouch 1
        }
    }
    # Repair must not buffer or rewire the ties.
    dict for {tie levels} $ties {
        dict for {level net} $levels {
            $net setDoNotTouch 1
        }
    }
    puts [format "spares: %-9s %3d cells at (%.1f, %.1f) um from %d flops" $cluster [llength $cells] \
        [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}] $registers]
}

proc spare_create_plan {plan row_width gap} {
    foreach entry $plan {
        lassign $entry cluster kind clocks query
        spare_create $cluster $kind $query $clocks $row_width $gap
    }
    global_connect
}
