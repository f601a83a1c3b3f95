source [file join [file dirname [info script]] change_list.tcl]

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]

# A name read from DEF keeps its escaped brackets, and the list writes none.
proc find_in_block {kind name} {
    set block [ord::get_db_block]
    set found [$block find$kind $name]
    if {$found eq "NULL"} {
        set found [$block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    return $found
}

set changes [change_list_read $::env(PICTURE_CHANGES)]
set used [dict get $changes uses]

# USED SPARES AND TOUCHED NETS
set nets {}
set clusters {}
dict for {spare use} $used {
    if {![regexp {^spare_([a-z0-9]+)_[0-9]+_} $spare - cluster]} {
        error "eco picture: $spare is not named as a spare"
    }
    dict set clusters $cluster 1
    if {[find_in_block Inst $spare] eq "NULL"} {
        error "eco picture: $spare is not in $::env(PICTURE_DEF)"
    }
    dict for {pin name} [dict get $use pins] {
        dict set nets [change_list_name $name] 1
    }
}
set moved {}
foreach move [dict get $changes moves] {
    lassign $move inst_name pin name
    set inst [find_in_block Inst $inst_name]
    if {$inst eq "NULL"} {
        error "eco picture: moved instance $inst_name is not in $::env(PICTURE_DEF)"
    }
    dict set moved [$inst getName] $inst
    dict set nets [change_list_name $name] 1
}

# VIEW
# The window holds the clusters that the change takes spares from and a
# margin around them. Touched nets and moved cells beyond it are cut off at
# its edge.
set x0 inf
set y0 inf
set x1 -inf
set y1 -inf
set group {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([a-z0-9]+)_[0-9]+_} [$inst getName] - cluster] && [dict exists $clusters $cluster]} {
        lappend group [$inst getName]
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
set dbu [$block getDbUnitsPerMicron]
set margin 12.0
set area [list [expr {$x0 / $dbu - $margin}] [expr {$y0 / $dbu - $margin}] \
    [expr {$x1 / $dbu + $margin}] [expr {$y1 / $dbu + $margin}]]

# MARKS
# Group 0 holds the used spares, group 1 the rest of their clusters, group 2
# the cells whose input pins were moved and group 3 the nets that the list
# names. Each used spare carries a number, and the log gives the number's
# spare and role.
foreach name $group {
    if {![dict exists $used $name]} {
        gui::highlight_inst $name 1
    }
}
set number 0
dict for {spare use} $used {
    incr number
    set inst [find_in_block Inst $spare]
    gui::highlight_inst [$inst getName] 0
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -anchor center -color white -size 14 $number
    puts "eco picture: $number $spare [dict get $use role]"
}
dict for {name inst} $moved {
    gui::highlight_inst $name 2
}
foreach name [dict keys $nets] {
    set net [find_in_block Net $name]
    if {$net eq "NULL"} {
        error "eco picture: net $name is not in $::env(PICTURE_DEF)"
    }
    gui::focus_net $net
    gui::highlight_net [$net getName] 3
}

# Power straps, fill and instance names hide the change at this scale, and
# li1 only shows the inside of the cells.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Layers/li1" visible false
gui::set_display_controls "Layers/mcon" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

puts "eco picture: [dict size $used] used spares of [llength $group], [dict size $moved] cells with moved pins,\
    [dict size $nets] nets named in the list, window $area"
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) [file normalize $::env(PICTURE_PNG)]
