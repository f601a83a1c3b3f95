# START DATABASE
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc log {message} {
    puts "ECO: $message"
}

# The list writes brackets plainly, the database escapes them.
proc find_object {kind name} {
    set finder [expr {$kind eq "net" ? "findNet" : "findInst"}]
    set found [$::block $finder $name]
    if {$found eq "NULL"} {
        set found [$::block $finder [string map {[ \\[ ] \\]} $name]]
    }
    return $found
}

proc is_supply {mterm} {
    return [expr {[$mterm getSigType] in {POWER GROUND}}]
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
    }
    return [list $x $y]
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# CELLS OF THE START
# Name, master, origin and orientation of every instance, for the count of
# cells added, removed, resized and moved after the change.
set cells [open $::env(ECO_START_CELLS) w]
foreach inst [$block getInsts] {
    puts $cells "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
close $cells

# CHANGE LIST
set uses {}
set moves {}
set changes [open $::env(ECO_CHANGES)]
set line_number 0
foreach line [split [read $changes] \n] {
    incr line_number
    set text [string trim [regsub {#.*$} $line {}]]
    if {$text eq ""} {
        continue
    }
    set tokens [regexp -all -inline {\S+} $text]
    switch -- [lindex $tokens 0] {
        use {
            if {[llength $tokens] < 4} {
                fail "line $line_number: a use statement needs a spare, a role and its pins"
            }
            set pins {}
            foreach token [lrange $tokens 3 end] {
                if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $token - pin net]} {
                    fail "line $line_number: '$token' is not PIN=net"
                }
                if {[dict exists $pins $pin]} {
                    fail "line $line_number: pin $pin listed twice"
                }
                dict set pins $pin $net
            }
            lappend uses [list $line_number [lindex $tokens 1] [lindex $tokens 2] $pins]
        }
        move {
            if {[llength $tokens] != 3 || ![regexp {^(.+)/([A-Za-z0-9_]+)$} [lindex $tokens 1] - inst pin]} {
                fail "line $line_number: a move statement is 'move instance/PIN net'"
            }
            lappend moves [list $line_number $inst $pin [lindex $tokens 2]]
        }
        default {
            fail "line $line_number: unknown statement '[lindex $tokens 0]'"
        }
    }
}
close $changes
if {![llength $uses] && ![llength $moves]} {
    fail "$::env(ECO_CHANGES) holds no statement"
}
log "[llength $uses] spares used, [llength $moves] pins moved, from $::env(ECO_CHANGES)"

# NAME CHECKS
# A spare is named spare_<cluster>_<n>_<cell> after its own master, has every
# input on one of its own cluster's tie nets and every output open.
set spares {}
set tie_nets {}
set drivers [dict create]
set loads [dict create]
foreach use $uses {
    lassign $use line_number name role pins
    if {![regexp {^spare_([a-z0-9]+)_[0-9]+_([a-z0-9]+_[0-9]+)$} $name - cluster kind] || $kind eq "conb_1"} {
        fail "line $line_number: $name is not named as a logic or register spare"
    }
    set tie_pattern "^spare_${cluster}_\[0-9\]+_conb_1_(hi|lo)\$"
    set inst [find_object inst $name]
    if {$inst eq "NULL"} {
        fail "line $line_number: no spare $name in the start database"
    }
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__$kind"} {
        fail "line $line_number: $name is a [[$inst getMaster] getName]"
    }
    if {[lsearch -exact $spares $inst] >= 0} {
        fail "line $line_number: $name is used twice"
    }
    lappend spares $inst
    set signal_pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[is_supply $mterm]} {
            continue
        }
        set pin [$mterm getName]
        lappend signal_pins $pin
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                fail "line $line_number: $name/$pin already drives [$net getName], the spare is in use"
            }
        } elseif {$net eq "NULL" || ![regexp $tie_pattern [$net getName]]} {
            fail "line $line_number: $name/$pin is not on a tie net of cluster $cluster, the spare is in use"
        } elseif {[lsearch -exact $tie_nets $net] < 0} {
            lappend tie_nets $net
        }
    }
    set listed [lsort [dict keys $pins]]
    if {$listed ne [lsort $signal_pins]} {
        fail "line $line_number: $name lists pins {$listed}, its cell has {[lsort $signal_pins]}"
    }
    dict for {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {[string match eco_* $net_name]} {
            if {[find_object net $net_name] ne "NULL"} {
                fail "line $line_number: new net $net_name exists in the start database"
            }
        } else {
            set net [find_object net $net_name]
            if {$net eq "NULL"} {
                fail "line $line_number: no net $net_name in the start database"
            }
            if {[$net getSigType] in {POWER GROUND}} {
                fail "line $line_number: $name/$pin on supply net $net_name"
            }
        }
        if {[$iterm isOutputSignal]} {
            dict lappend drivers $net_name "$name/$pin"
        } else {
            dict lappend loads $net_name "$name/$pin"
        }
    }
}

set moved_pins {}
foreach move $moves {
    lassign $move line_number inst_name pin net_name
    set inst [find_object inst $inst_name]
    if {$inst eq "NULL"} {
        fail "line $line_number: no instance $inst_name in the start database"
    }
    if {[string match spare_* [$inst getName]]} {
        fail "line $line_number: $inst_name is a spare, which takes a use statement"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [is_supply [$iterm getMTerm]] || ![$iterm isInputSignal]} {
        fail "line $line_number: $inst_name has no input pin $pin"
    }
    if {[$iterm getNet] eq "NULL"} {
        fail "line $line_number: $inst_name/$pin is on no net"
    }
    if {[lsearch -exact $moved_pins $iterm] >= 0} {
        fail "line $line_number: $inst_name/$pin is moved twice"
    }
    lappend moved_pins $iterm
    if {[string match eco_* $net_name]} {
        if {[find_object net $net_name] ne "NULL"} {
            fail "line $line_number: new net $net_name exists in the start database"
        }
    } elseif {[find_object net $net_name] eq "NULL"} {
        fail "line $line_number: no net $net_name in the start database"
    }
    dict lappend loads $net_name "$inst_name/$pin"
}

# Every new net has exactly one driver, a used spare's output. An existing
# net must not get a second one.
foreach net_name [lsort -unique [concat [dict keys $drivers] [dict keys $loads]]] {
    set count [expr {[dict exists $drivers $net_name] ? [llength [dict get $drivers $net_name]] : 0}]
    if {[string match eco_* $net_name]} {
        if {$count != 1} {
            fail "new net $net_name has $count drivers"
        }
    } elseif {$count > 0} {
        fail "existing net $net_name would get a second driver: [dict get $drivers $net_name]"
    }
}
log "names checked: [llength $spares] spares unused and fully listed, [llength $tie_nets] tie nets"

# CLOCK NETS
# A used register takes a free-running leaf: the net exists, reaches one of
# the clock ports of the constraints through buffers and inverters alone, and
# already has a flop clock pin within 22 um of the spare's own, so that the
# branch stays short and the leaf's arrival holds.
set clock_ports $::env(ECO_CLOCK_PORTS)
if {![llength $clock_ports]} {
    fail "no clock port given in ECO_CLOCK_PORTS"
}
set clock_reach [expr {22.0 * $dbu}]
foreach use $uses {
    lassign $use line_number name role pins
    set inst [find_object inst $name]
    if {![[$inst getMaster] isSequential] || ![dict exists $pins CLK]} {
        continue
    }
    set leaf_name [dict get $pins CLK]
    set leaf [find_object net $leaf_name]
    if {$leaf eq "NULL"} {
        fail "line $line_number: clock net $leaf_name of $name does not exist"
    }
    set net $leaf
    set path {}
    set inversions 0
    while {1} {
        if {[llength $path] > 32} {
            fail "line $line_number: $leaf_name: no port within 32 stages"
        }
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port ne ""} {
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            fail "line $line_number: $leaf_name: [$net getName] has no driver"
        }
        set stage [$driver getInst]
        set cell [[$stage getMaster] getName]
        if {![regexp {__(clkbuf|buf|clkinv|inv|clkinvlp|bufbuf|bufinv)_[0-9]+$} $cell - function]} {
            fail "line $line_number: $leaf_name is driven through [$stage getName] ($cell), not a buffer or inverter"
        }
        if {[string match *inv* $function]} {
            incr inversions
        }
        lappend path "[$stage getName] ($cell)"
        set net [[$stage findITerm A] getNet]
    }
    if {$port ni $clock_ports} {
        fail "line $line_number: $leaf_name comes from port $port, which is no clock port ([join $clock_ports {, }])"
    }
    set spare_xy [pin_xy [$inst findITerm CLK]]
    set nearest ""
    foreach iterm [$leaf getITerms] {
        set other [$iterm getInst]
        if {[lsearch -exact $spares $other] >= 0 || ![[$other getMaster] isSequential]
            || [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        set distance [manhattan $spare_xy [pin_xy $iterm]]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set nearest_flop [$other getName]
        }
    }
    if {$nearest eq ""} {
        fail "line $line_number: $leaf_name clocks no flop"
    }
    set reach_text [format "%.1f um to %s" [expr {double($nearest) / $dbu}] $nearest_flop]
    if {$nearest > $clock_reach} {
        fail "line $line_number: $leaf_name is $reach_text from $name/CLK, over [expr {$clock_reach / $dbu}] um"
    }
    log "clock $leaf_name of $name: from $port through [llength $path] stages, $inversions inverting ([join $path {, }]), $reach_text"
}

# EDITS
# The logic spares and the tie nets are dont-touch, and the database refuses
# to connect or disconnect on them. The mark comes off the listed spares and
# their tie nets for the edit and goes back on the tie nets.
foreach inst $spares {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        log "dont-touch cleared on spare [$inst getName]"
    }
}
foreach net $tie_nets {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        log "dont-touch cleared on tie net [$net getName]"
    }
}

set gained {}
set lost {}
proc target_net {name} {
    set net [find_object net $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
        log "net $name created"
    }
    return $net
}

proc reconnect {iterm net} {
    set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set old [$iterm getNet]
    if {$old eq $net} {
        log "$label stays on [$net getName]"
        return
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::lost $old
    }
    $iterm connect $net
    lappend ::gained $net
    log "$label from [expr {$old eq "NULL" ? "open" : [$old getName]}] to [$net getName]"
}

set new_pins [dict create]
foreach use $uses {
    lassign $use line_number name role pins
    set inst [find_object inst $name]
    log "$name takes the role $role"
    dict for {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        set before [$iterm getNet]
        set net [target_net $net_name]
        reconnect $iterm $net
        if {$before ne $net} {
            dict lappend new_pins $net $iterm
        }
    }
}
foreach move $moves {
    lassign $move line_number inst_name pin net_name
    set iterm [[find_object inst $inst_name] findITerm $pin]
    set net [target_net $net_name]
    reconnect $iterm $net
    dict lappend new_pins $net $iterm
}

foreach net $tie_nets {
    $net setDoNotTouch 1
    log "dont-touch set again on tie net [$net getName]"
}

# TOUCHED NETS
# A net that lost a pin is cut and loses its wiring, to be routed whole. A
# net that only gained pins is extended: its wiring stays, and the router
# adds a branch from its new pins to that wiring.
set touched [lsort -unique [concat $gained $lost]]
set touched_file [open $::env(ECO_TOUCHED) w]
puts $touched_file "# kind net nearest-pin centre-x centre-y new-pins"
set counts [dict create new 0 cut 0 extended 0]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $touched] {
    set name [$net getName]
    set added [expr {[dict exists $new_pins $net] ? [dict get $new_pins $net] : {}}]
    set drivers_after 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers_after
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers_after
        }
    }
    if {$drivers_after != 1} {
        fail "net $name has $drivers_after drivers after the edits"
    }
    set anchor -
    set centre {- -}
    if {[string match eco_* $name]} {
        set kind new
    } elseif {[lsearch -exact $lost $net] >= 0} {
        set kind cut
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    } else {
        set kind extended
        set centre_x 0
        set centre_y 0
        foreach iterm $added {
            lassign [pin_xy $iterm] x y
            incr centre_x $x
            incr centre_y $y
        }
        set centre [list [expr {$centre_x / [llength $added]}] [expr {$centre_y / [llength $added]}]]
        set nearest ""
        foreach iterm [$net getITerms] {
            if {[lsearch -exact $added $iterm] >= 0} {
                continue
            }
            set distance [manhattan $centre [pin_xy $iterm]]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set anchor "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {$nearest eq ""} {
            fail "extended net $name has no pin of its own to branch from"
        }
    }
    dict incr counts $kind
    set pin_names [lmap iterm $added {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    puts $touched_file "$kind $name $anchor $centre [join $pin_names { }]"
    log "touched $kind $name, [llength [$net getITerms]] pins, [llength $added] new[expr {$anchor eq "-" ? "" : ", branch from $anchor"}]"
}
close $touched_file
log "[llength $touched] nets touched: [dict get $counts new] new, [dict get $counts cut] cut, [dict get $counts extended] extended"

# MARKS TO RESTORE
# DEF carries no dont-touch, so the marks of the edited database are listed
# for the session that reads the spliced DEF.
set marks [open $::env(ECO_MARKS) w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $marks "inst [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $marks "net [$net getName]"
    }
}
close $marks

write_db $::env(ECO_EDIT_DB)
write_def $::env(ECO_EDIT_DEF)
log "edited database $::env(ECO_EDIT_DB) and DEF $::env(ECO_EDIT_DEF) written"
