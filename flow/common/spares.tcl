# SPARE CELL MIXES
# Cell and count for each kind of cluster. The general cluster holds a flop
# of each reset value so that a register resetting to 1 needs no inverted
# copy, and the APB group is sized from release 1.1's interrupt change.
set ::spare_mix(general) {
    nand2_2 4 nor2_2 2 inv_2 2 mux2_2 1 xor2_2 1 a21oi_2 1 o21ai_2 1
    sdfrtp_1 1 sdfstp_1 1 buf_4 1 dlygate4sd3_1 1
}
set ::spare_mix(apb) {
    sdfrtp_1 6 sdfstp_1 6 mux2_2 10 dlygate4sd3_1 12 nand2_2 12 nor2_2 8 inv_2 8
    xor2_2 4 a21oi_2 4 o21ai_2 4 buf_4 2
}
set ::spare_ties(general) 1
set ::spare_ties(apb) 4
set ::spare_library sky130_fd_sc_hd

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

# REGION QUERIES
# A region is the median of a unit's registers, optionally only those on the
# clock port's own net (free-running before the tree is built) and split into
# groups along x. The other kind is the middle of a macro's pins, stepped off
# its edge into the rows.
proc spare_query_registers {pattern {groups 1} {group 0} {clock_port ""}} {
    set block [ord::get_db_block]
    set root ""
    if {$clock_port ne ""} {
        set root [[$block findBTerm $clock_port] getNet]
    }
    set points {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match spare_* $name] || ![regexp -- $pattern $name] || ![spare_is_register $inst]} {
            continue
        }
        if {$root ne "" && [[$inst findITerm CLK] getNet] ne $root} {
            continue
        }
        lappend points [$inst getLocation]
    }
    if {[llength $points] < $groups} {
        error "spares: [llength $points] registers match $pattern"
    }
    set points [lsort -integer -index 0 $points]
    set size [expr {double([llength $points]) / $groups}]
    set first [expr {int(round($group * $size))}]
    set last [expr {int(round(($group + 1) * $size)) - 1}]
    set chosen [lrange $points $first $last]
    set xs {}
    set ys {}
    foreach point $chosen {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    return [list [spare_median $xs] [spare_median $ys] [llength $chosen]]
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

proc spare_locate {query} {
    set kind [lindex $query 0]
    switch -- $kind {
        registers { return [spare_query_registers {*}[lrange $query 1 end]] }
        pins { return [spare_query_pins {*}[lrange $query 1 end]] }
        default { error "spares: unknown query $kind" }
    }
}

# CREATION
# The cells are laid out in rows around the region's point with a gap of
# GAP sites after each, and detailed placement legalizes them with the rest.
proc spare_create {cluster kind query row_width gap} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    lassign [spare_locate $query] center_x center_y registers

    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    lassign [$row getOrigin] grid_x grid_y
    set orients {}
    foreach row [$block getRows] {
        dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
    }

    set cells [spare_cluster_cells $cluster $kind]
    set total 0
    foreach entry $cells {
        set master [$db findMaster ${::spare_library}__[lindex $entry 1]]
        incr total [expr {[$master getWidth] + $gap * $site_width}]
    }
    set width [expr {int($row_width * $dbu)}]
    set lines [expr {int(ceil(double($total) / $width))}]
    set x0 [expr {$center_x - $width / 2}]
    set line [expr {int(round(double($center_y - $grid_y) / $row_height)) - $lines / 2}]

    set x $x0
    set ties {}
    foreach entry $cells {
        lassign $entry name cell tie
        set master [$db findMaster ${::spare_library}__$cell]
        if {$x + [$master getWidth] > $x0 + $width} {
            set x $x0
            incr line
        }
        set inst [odb::dbInst_create $block $master $name]
        set y [expr {$grid_y + $line * $row_height}]
        set snapped [expr {$grid_x + (($x - $grid_x) / $site_width) * $site_width}]
        set orient R0
        if {[dict exists $orients $y]} {
            set orient [dict get $orients $y]
        }
        $inst setOrient $orient
        $inst setLocation $snapped $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth] + $gap * $site_width}]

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
    puts [format "spares: %-9s %3d cells at (%.1f, %.1f) um from %d points" $cluster [llength $cells] \
        [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}] $registers]
}

proc spare_create_plan {plan row_width gap} {
    foreach entry $plan {
        lassign $entry cluster kind query
        spare_create $cluster $kind $query $row_width $gap
    }
    global_connect
}
