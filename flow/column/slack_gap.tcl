# ROUTED DESIGN AS THE FLOW TIMES IT
set platform_dir $env(FLOW_HOME)/platforms/sky130hd
set mode $env(GAP_MODE)
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
define_corners slow fast
read_liberty -corner slow $env(SLOW_LIB)
read_liberty -corner fast $env(FAST_LIB)
read_db $env(GAP_DB)
foreach corner {slow fast} {
    read_spef -corner $corner $env(GAP_PARASITICS)/column_module.$corner.spef
}
set ::clock_tree_built 1
read_sdc $env(GAP_SDC)
set_propagated_clock [all_clocks]

# SIGN-OFF SLACK PER ENDPOINT
# Sign-off's timing facts hold one line per endpoint and check:
# slack, min or max, check, ..., slack in ns, endpoint, startpoint.
proc signoff_slacks {file side checks} {
    if {![file readable $file]} {
        error "slack gap: no sign-off timing facts at $file"
    }
    set channel [open $file]
    set slacks {}
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side || [lindex $fields 2] ni $checks} {
            continue
        }
        set slack [lindex $fields 4]
        if {![string is double -strict $slack]} {
            error "slack gap: unreadable line in $file: $line"
        }
        lappend slacks [list [lindex $fields 5] $slack]
    }
    close $channel
    if {![llength $slacks]} {
        error "slack gap: no $side slack for $checks in $file"
    }
    lsort -real -index 1 $slacks
}

proc flow_slack {endpoint side corner} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
    if {![llength $pin]} {
        error "slack gap: the flow's database has no pin $endpoint"
    }
    set paths [find_timing_paths -to $pin -path_delay $side -corner $corner]
    if {![llength $paths]} {
        error "slack gap: the flow times no $side path to $endpoint"
    }
    get_property [lindex $paths 0] slack
}

# GAPS ON THE WORST ENDPOINTS
# The gap is the flow's slack less sign-off's, so a positive gap is slack
# that sign-off does not grant.
set count $env(GAP_COUNT)
foreach {check side corner signoff_corner} {setup max slow ss_100C_1v60 hold min fast ff_n40C_1v95} {
    set slacks [signoff_slacks $env(GAP_SIGNOFF)/$mode/$signoff_corner/sta.tsv $side [list $check]]
    set gaps {}
    foreach entry [lrange $slacks 0 $count-1] {
        lassign $entry endpoint signoff
        set flow [flow_slack $endpoint $side $corner]
        set gap [expr {$flow - $signoff}]
        lappend gaps $gap
        puts [format "GAP %s %s %s flow %.4f sign-off %.4f gap %+.4f ns" $mode $check $endpoint $flow $signoff $gap]
    }
    lassign [lindex $slacks 0] worst_endpoint worst_signoff
    puts [format "FIGURE %s %s %s worst endpoint flow %.4f sign-off %.4f, gap on the %d worst endpoints %+.4f to %+.4f ns" \
        $mode $check $corner [flow_slack $worst_endpoint $side $corner] $worst_signoff [llength $gaps] \
        [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
}
