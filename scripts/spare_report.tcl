proc fail {text} {
    puts "ERROR $text"
    exit 1
}

# INPUTS
set level $::env(SPARE_LEVEL)
set database $::env(SPARE_DB)
set parasitics $::env(SPARE_SPEF)
set reach $::env(SPARE_REACH)
set changes $::env(SPARE_CHANGES)
foreach path [list $database $parasitics $::env(SPARE_SDC) $::env(SPARE_PLAN) {*}$::env(SPARE_LIBS) {*}$changes] {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
}

source [file join [file dirname [info script]] .. flow common spares.tcl]
source [file join [file dirname [info script]] .. flow eco change_list.tcl]
source $::env(SPARE_PLAN)
if {[catch {change_list_used} used]} {
    fail $used
}

foreach lib $::env(SPARE_LIBS) {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SPARE_SDC)
set_propagated_clock [all_clocks]
read_spef $parasitics

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
    expr {$value / $::dbu}
}

proc plain {name} {
    string map {\\ ""} $name
}

# SPARES
# Every instance that starts with spare_ must follow the naming convention
# and be the cell that its name gives.
set clusters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp {^spare_([a-z]+[0-9]*)_([0-9]+)_([a-z0-9]+_[0-9]+)$} $name -> cluster number cell]} {
        fail "spare $name does not follow spare_<cluster>_<n>_<cell>"
    }
    set master [$inst getMaster]
    if {[$master getName] ne "sky130_fd_sc_hd__$cell"} {
        fail "spare $name is a [$master getName]"
    }
    if {![$inst isPlaced]} {
        fail "spare $name is not placed"
    }
    dict lappend clusters $cluster [list $number $inst]
}
if {![dict size $clusters]} {
    fail "no spare_* instance in $database"
}

# Each cluster in the order that its spares were created, ties first.
dict for {cluster entries} $clusters {
    dict set clusters $cluster [lmap entry [lsort -integer -index 0 $entries] { lindex $entry 1 }]
}

# USED AND UNUSED SPARES
# An unused spare has every input on a tie of its own cluster, reset and set
# pins on the high output and all others on the low one, and no output that
# reaches another pin. A spare that the change list uses must differ from that.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc tie_level {pin} {
    expr {$pin in {RESET_B SET_B} ? "HI" : "LO"}
}

proc loose_pins {inst cluster} {
    set loose {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "no net" : [plain [$net getName]]}]
        if {[$iterm isInputSignal]} {
            set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
            if {$driver eq "" || ![regexp "^spare_${cluster}_\[0-9\]+_conb_1\$" [[$driver getInst] getName]]
                    || [[$driver getMTerm] getName] ne [tie_level $pin]} {
                lappend loose "$pin on $net_name"
            }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend loose "$pin drives $net_name"
        }
    }
    return $loose
}

set faults {}
foreach name [dict keys $used] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
        lappend faults "$name is in the change list but is no spare of $database"
    } elseif {[string match *_conb_1 $name]} {
        lappend faults "$name is in the change list but is a tie"
    }
}
dict for {cluster insts} $clusters {
    foreach inst $insts {
        set name [$inst getName]
        if {[string match *_conb_1 $name]} {
            continue
        }
        set loose [loose_pins $inst $cluster]
        if {[dict exists $used $name] && ![llength $loose]} {
            lappend faults "$name is in the change list but still tied, with its outputs open"
        } elseif {![dict exists $used $name] && [llength $loose]} {
            lappend faults "$name is not in the change list but is not tied: [join $loose {, }]"
        }
    }
}
if {[llength $faults]} {
    foreach fault $faults {
        puts "ERROR $fault"
    }
    fail "[llength $faults] spares disagree with [expr {$changes eq "" ? "no change list" : "the change list $changes"}]"
}

# CLUSTERS
set rows {}
set totals {}
set remaining_totals {}
set spare_area 0.0
set used_area 0.0
set taken {}
foreach cluster [lsort -dictionary [dict keys $clusters]] {
    set insts [dict get $clusters $cluster]
    set cells {}
    set remaining {}
    set area 0.0
    set cluster_used_area 0.0
    set used_count 0
    set xs {}
    set ys {}
    foreach inst $insts {
        set master [$inst getMaster]
        regsub {^sky130_fd_sc_hd__} [$master getName] {} cell
        set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        dict incr cells $cell
        dict incr totals $cell
        set area [expr {$area + $size}]
        set name [$inst getName]
        if {[dict exists $used $name]} {
            set cluster_used_area [expr {$cluster_used_area + $size}]
            dict set taken $name [list $cluster $cell [dict get $used $name role] $size]
            incr used_count
        } else {
            dict incr remaining $cell
            dict incr remaining_totals $cell
        }
        set box [$inst getBBox]
        lappend xs [microns [$box xMin]] [microns [$box xMax]]
        lappend ys [microns [$box yMin]] [microns [$box yMax]]
    }
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]
    set centre($cluster) [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
    set spare_area [expr {$spare_area + $area}]
    set used_area [expr {$used_area + $cluster_used_area}]
    lappend rows [list $cluster $centre($cluster) [expr {$right - $left}] [expr {$top - $bottom}] $cells [llength $insts] $area \
        $used_count $cluster_used_area $remaining]
}

# UTILIZATION
# Counted as the floorplan checks count it: every cell but macros and fill,
# taps included, over the area of the rows. Fill comes after the spares and
# takes the rest of the rows, so it is left out of both figures.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
# A used spare is an ordinary cell of the change.
set unused_area [expr {$spare_area - $used_area}]
set before [expr {100.0 * ($cell_area - $unused_area) / $row_area}]
set after [expr {100.0 * $cell_area / $row_area}]

# CLOCK LEAVES
# A leaf is a net that reaches the clock pin of a standard-cell flop. Each
# leaf is followed upstream through buffers and inverters to the first clock
# gate, or to the clock port, which makes it free-running.
proc clock_source {net} {
    for {set hops 0} {$hops < 100} {incr hops} {
        if {[llength [$net getBTerms]]} {
            return free-running
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            fail "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match *dlclkp* $cell]} {
            return [plain [$inst getName]]
        }
        if {![regexp {^sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|clkdlybuf4s[0-9]+|buf|bufbuf|bufinv|inv|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} $cell]} {
            fail "clock net [$net getName] is driven by [$inst getName] ($cell), neither a buffer, an inverter nor a clock gate"
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            fail "clock buffer [$inst getName] has no input net"
        }
        set net $input
    }
    fail "clock net [$net getName] does not reach a gate or a port in 100 stages"
}

set clock_names $::env(SPARE_CLOCKS)
set leaves {}
foreach clock_name $clock_names {
    set clock [get_clocks -quiet $clock_name]
    if {![llength $clock]} {
        fail "no clock $clock_name in $::env(SPARE_SDC)"
    }
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL"} {
            fail "clock pin [get_full_name $pin] is not in the database"
        }
        set inst [$iterm getInst]
        if {![string match sky130_fd_sc_hd__* [[$inst getMaster] getName]] || [string match *dlclkp* [[$inst getMaster] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "clock pin [plain [$inst getName]]/[[$iterm getMTerm] getName] has no net"
        }
        set net_name [$net getName]
        if {![dict exists $leaves $net_name]} {
            dict set leaves $net_name [dict create clock $clock_name source [clock_source $net] sinks {}]
        }
        lassign [$iterm getAvgXY] valid x y
        if {!$valid} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        dict with leaves $net_name {
            lappend sinks [list [microns $x] [microns $y] $pin [plain [$inst getName]]]
        }
    }
}

foreach clock_name $clock_names {
    set sinks 0
    set nets 0
    dict for {net_name leaf} $leaves {
        if {[dict get $leaf clock] eq $clock_name} {
            incr sinks [llength [dict get $leaf sinks]]
            incr nets
        }
    }
    puts "clock $clock_name: $sinks flop clock pins on $nets leaf nets"
}

# Late rising arrival at a sink, with the derates of the constraints. A
# sink that no clock edge reaches reads as an infinite arrival, not as an
# empty one, so that counts as no arrival too.
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || [regexp -nocase {inf|nan} $value]} {
        fail "no arrival at [get_full_name $pin]"
    }
    return $value
}

# LEAVES OF THE SPARE FLOPS
# For each unused spare flop, the nearest flop clock pin on a free-running
# leaf, measured from the spare's own clock pin as the ECO stage measures
# it. Every cluster is listed on the clock of its plan, and on another clock
# where that one also lies within the ECO stage's reach.
set own_clock {}
foreach entry $spare_plan {
    lassign $entry cluster kind clocks
    set clock_port [lindex $clocks 0]
    set clock_name ""
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $clock_port} {
                set clock_name [get_name $clock]
            }
        }
    }
    if {$clock_name eq "" || $clock_name ni $clock_names} {
        fail "cluster $cluster: no clock of [join $clock_names {, }] on port $clock_port"
    }
    dict set own_clock $cluster [list $kind $clock_name]
}
foreach cluster [dict keys $clusters] {
    if {![dict exists $own_clock $cluster]} {
        fail "cluster $cluster is not in $::env(SPARE_PLAN)"
    }
}

set flop_rows {}
set short {}
foreach cluster [lsort -dictionary [dict keys $clusters]] {
    lassign [dict get $own_clock $cluster] kind cluster_clock
    foreach inst [dict get $clusters $cluster] {
        set name [$inst getName]
        if {![string match *_sdf* $name] || [dict exists $used $name]} {
            continue
        }
        lassign [[$inst findITerm CLK] getAvgXY] valid sx sy
        if {!$valid} {
            fail "spare $name has no clock pin shape"
        }
        set sx [microns $sx]
        set sy [microns $sy]
        foreach clock_name $clock_names {
            set best ""
            dict for {net_name leaf} $leaves {
                if {[dict get $leaf clock] ne $clock_name || [dict get $leaf source] ne "free-running"} {
                    continue
                }
                foreach sink [dict get $leaf sinks] {
                    lassign $sink x y pin flop
                    if {[string match spare_* $flop]} {
                        continue
                    }
                    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $net_name $pin $flop]
                    }
                }
            }
            if {$best eq ""} {
                fail "no free-running leaf of $clock_name"
            }
            lassign $best distance net_name pin flop
            if {$clock_name ne $cluster_clock && $distance > $::spare_clock_reach} {
                continue
            }
            if {$clock_name eq $cluster_clock && $distance > $::spare_clock_reach} {
                dict lappend short $cluster $name
            }
            lappend flop_rows [list "``$cluster``" "``$name``" "``$clock_name``" "``[plain $net_name]``" \
                [llength [dict get $leaves $net_name sinks]] "``$flop``" \
                [format "%.1f" $distance] [format "%.3f" [arrival $pin]]]
        }
    }
}

# LEAVES NEAR EACH CLUSTER
# Every leaf within reach, and the nearest leaf of each clock and gate even
# beyond it.
set groups {}
dict for {net_name leaf} $leaves {
    dict lappend groups [list [dict get $leaf clock] [dict get $leaf source]] $net_name
}

# Clocks in the order given, free-running leaves ahead of the gates.
proc group_order {a b} {
    lassign $a left_clock left
    lassign $b right_clock right
    if {$left_clock ne $right_clock} {
        return [expr {[lsearch $::clock_names $left_clock] - [lsearch $::clock_names $right_clock]}]
    }
    if {$left eq $right} {
        return 0
    }
    if {$left eq "free-running" || $right eq "free-running"} {
        return [expr {$left eq "free-running" ? -1 : 1}]
    }
    expr {[lindex [lsort -dictionary [list $left $right]] 0] eq $left ? -1 : 1}
}
set group_keys [lsort -command group_order [dict keys $groups]]

set near {}
set out_of_reach {}
foreach cluster [lsort -dictionary [dict keys $clusters]] {
    lassign $centre($cluster) cx cy
    set entries {}
    set within 0
    foreach key $group_keys {
        set candidates {}
        foreach net_name [dict get $groups $key] {
            set best ""
            foreach sink [dict get $leaves $net_name sinks] {
                lassign $sink x y pin
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $pin]
                }
            }
            lappend candidates [list [lindex $best 0] $net_name [lindex $best 1]]
        }
        set candidates [lsort -real -index 0 $candidates]
        set listed {}
        foreach candidate $candidates {
            if {[lindex $candidate 0] <= $reach} {
                lappend listed $candidate
            }
        }
        incr within [llength $listed]
        if {![llength $listed]} {
            set listed [lrange $candidates 0 0]
        }
        foreach candidate $listed {
            lassign $candidate distance net_name pin
            lappend entries [list {*}$key $net_name [llength [dict get $leaves $net_name sinks]] \
                $distance [arrival $pin]]
        }
    }
    foreach clock_name $clock_names {
        if {[lsearch -index 0 $entries $clock_name] < 0} {
            fail "cluster $cluster has no leaf of $clock_name"
        }
    }
    if {!$within} {
        set nearest [lindex [lsort -real -index 4 $entries] 0]
        lappend out_of_reach [format "\`\`%s\`\` (nearest leaf %.1f um away, on \`\`%s\`\`)" \
            $cluster [lindex $nearest 4] [lindex $nearest 0]]
    }
    dict set near $cluster $entries
}

# REPORT
# Paths as make gives them: build/ may be a link, which is kept.
proc relative {path} {
    set here [pwd]/
    if {[string first $here $path] == 0} {
        return [string range $path [string length $here] end]
    }
    return $path
}

# A simple table, so that each row stays on one line of the source.
proc table {title headers rows} {
    set widths [lmap header $headers { string length $header }]
    foreach row $rows {
        set column 0
        foreach cell $row {
            lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
            incr column
        }
    }
    set rule "   [join [lmap width $widths { string repeat = $width }] {  }]"
    set text "\n.. table:: $title\n\n$rule\n"
    foreach row [list $headers {*}$rows] {
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format %-*s $width $cell]
        }
        append text "   [string trimright [join $cells {  }]]\n"
        if {$row eq $headers} {
            append text $rule\n
        }
    }
    append text $rule\n
    return $text
}

proc mix {cells} {
    join [lmap {cell count} $cells { format "%s x%d" $cell $count }] ", "
}

# Gates are named by their wrapper instance, the cell's parent.
proc gate_name {source} {
    if {$source eq "free-running"} {
        return $source
    }
    if {[regexp {^(.*)\.[^.\[\]]+$} $source -> parent]} {
        return "``$parent``"
    }
    return "``$source``"
}

set text ".. Generated by [relative [info script]] (make spare-report) from the routed\n"
append text "   database [relative $database]\n"
if {[dict size $used]} {
    append text "   and its parasitics [relative $parasitics],\n"
    append text "   with the spares that the change list [relative $changes] uses.\n"
} else {
    append text "   and its parasitics [relative $parasitics].\n"
}
append text "   Do not edit: run make spare-report again after a new layout.\n\n"

set total_cells [tcl::mathop::+ {*}[dict values $totals]]
append text [format "The routed \`\`%s\`\` holds %d spare cells in %d clusters, %.1f um2 in all.\n" \
    $level $total_cells [dict size $clusters] $spare_area]
if {[dict size $used]} {
    append text [format "The change list %s uses %d of them (%.1f um2), which are now ordinary cells,\n" \
        [relative $changes] [dict size $used] $used_area]
    append text [format "and %d remain (%.1f um2).\n" [expr {$total_cells - [dict size $used]}] $unused_area]
}
append text "A cluster's centre and extent are those of the bounding box of its cells.\n"

set spare_rows {}
if {[dict size $used]} {
    foreach entry $rows {
        lassign $entry cluster position width height cells count area used_count cluster_used_area remaining
        lappend spare_rows [list "``$cluster``" [format "%.1f, %.1f" {*}$position] [format "%.1f x %.1f" $width $height] \
            $count [format "%.1f" $area] $used_count [format "%.1f" $cluster_used_area] [expr {$count - $used_count}] \
            [format "%.1f" [expr {$area - $cluster_used_area}]] [mix $remaining]]
    }
    lappend spare_rows [list total "" "" $total_cells [format "%.1f" $spare_area] [dict size $used] [format "%.1f" $used_area] \
        [expr {$total_cells - [dict size $used]}] [format "%.1f" $unused_area] [mix $remaining_totals]]
    append text [table "Spare clusters of ``$level``" {cluster "centre x, y (um)" "extent (um)" count "area (um2)" \
        used "used area (um2)" left "left area (um2)" "cells left"} $spare_rows]
} else {
    foreach entry $rows {
        lassign $entry cluster position width height cells count area
        lappend spare_rows [list "``$cluster``" [format "%.1f, %.1f" {*}$position] [format "%.1f x %.1f" $width $height] \
            $count [format "%.1f" $area] [mix $cells]]
    }
    lappend spare_rows [list total "" "" $total_cells [format "%.1f" $spare_area] [mix $totals]]
    append text [table "Spare clusters of ``$level``" {cluster "centre x, y (um)" "extent (um)" count "area (um2)" cells} $spare_rows]
}

# Used spares in the order of the list, one table for each cluster.
foreach cluster [lsort -dictionary [dict keys $clusters]] {
    set used_rows {}
    dict for {name entry} $used {
        lassign [dict get $taken $name] spare_cluster cell role size
        if {$spare_cluster eq $cluster} {
            lappend used_rows [list "``$name``" $cell $role [format "%.1f" $size]]
        }
    }
    if {[llength $used_rows]} {
        append text [table "Spares of ``$cluster`` used by the change" {instance cell role "area (um2)"} $used_rows]
    }
}

append text "\nUtilization counts every cell but macros and fill, taps included, over the\n"
append text "area of the rows, as the floorplan check does on the placed database. Read\n"
append text "here from the routed one, it also counts the clock tree and later repair.\n"
if {[dict size $used]} {
    append text "The used spares count as ordinary cells in both columns.\n"
}
append text [table "Utilization of ``$level``" {figure "without spares" "with spares"} [list \
    [list "cell area (um2)" [format "%.1f" [expr {$cell_area - $unused_area}]] [format "%.1f" $cell_area]] \
    [list "row area (um2)" [format "%.1f" $row_area] [format "%.1f" $row_area]] \
    [list utilization [format "%.2f%%" $before] [format "%.2f%%" $after]]]]

set parts {}
foreach clock_name $clock_names {
    set total 0
    set gated 0
    set gates 0
    foreach key $group_keys {
        if {[lindex $key 0] ne $clock_name} {
            continue
        }
        set count [llength [dict get $groups $key]]
        incr total $count
        if {[lindex $key 1] ne "free-running"} {
            incr gated $count
            incr gates
        }
    }
    if {$gates} {
        lappend parts [format "\`\`%s\`\` has %d leaf nets, %d of them behind %d clock gates" $clock_name $total $gated $gates]
    } else {
        lappend parts [format "\`\`%s\`\` has %d leaf nets, all free-running" $clock_name $total]
    }
}
append text "\n[join $parts {, and }].\n"
set reach_text [format "%g" $::spare_clock_reach]
append text "A change clocks a spare flop from a free-running leaf only, one that already\n"
append text "has a flop clock pin within $reach_text um of the spare's own (Manhattan distance),\n"
append text "because that is what the ECO stage's clock check accepts. The table gives,\n"
append text "for each unused spare flop, the nearest such pin on the clock of its cluster,\n"
append text "and on another clock where that one lies within $reach_text um as well.\n"
if {[dict size $short]} {
    set names [lmap cluster [lsort -dictionary [dict keys $short]] { format "``%s`` (%d)" $cluster [llength [dict get $short $cluster]] }]
    append text "\nSpare flops without a free-running leaf of their clock within $reach_text um: [join $names {, }].\n"
} else {
    append text "\nEvery unused spare flop has a free-running leaf of its cluster's clock within $reach_text um.\n"
}
append text [table "Free-running leaves of the spare flops of ``$level``" \
    {cluster "spare flop" clock "leaf net" flops "nearest flop" "distance (um)" "arrival (ns)"} $flop_rows]
append text "\n"
append text "For each cluster, the tables below list every leaf of each clock and gate whose\n"
append text "nearest flop clock pin lies within $reach um of the cluster's centre (Manhattan\n"
append text "distance), and the nearest leaf of a clock or gate that has none within that\n"
append text "reach. The arrival is the late rising arrival at that pin at ss_100C_1v60 in\n"
append text "\`\`func\`\`, derates included.\n"
if {[dict size $used]} {
    append text "A used spare flop is a sink of its leaf like any other flop.\n"
}
if {[llength $out_of_reach]} {
    append text "\nNo leaf lies within reach of [join $out_of_reach {, }].\n"
} else {
    append text "\nEvery cluster has a leaf within reach.\n"
}

foreach cluster [lsort -dictionary [dict keys $clusters]] {
    set leaf_rows {}
    foreach entry [dict get $near $cluster] {
        lassign $entry clock_name source net_name flops distance time
        set where [format "%.1f" $distance]
        if {$distance > $reach} {
            append where ", beyond reach"
        }
        lappend leaf_rows [list "``$clock_name``" [gate_name $source] "``[plain $net_name]``" $flops $where [format "%.3f" $time]]
    }
    append text [table [format "Clock leaves near ``%s`` (%.1f, %.1f um)" $cluster {*}$centre($cluster)] \
        {clock gate "leaf net" flops "distance (um)" "arrival (ns)"} $leaf_rows]
}

set handle [open $::env(SPARE_OUT).new w]
puts -nonewline $handle $text
close $handle
file rename -force $::env(SPARE_OUT).new $::env(SPARE_OUT)
puts "PASS $level: $total_cells spares in [dict size $clusters] clusters, [dict size $used] used,\
    [format {%.2f%% to %.2f%%} $before $after], [llength $out_of_reach] without a leaf within $reach um,\
    [dict size $short] with a spare flop beyond [format %g $::spare_clock_reach] um of a free-running leaf,\
    report in $::env(SPARE_OUT)"
