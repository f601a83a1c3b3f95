# DESIGN AND CORNERS
set platform_dir $env(FLOW_HOME)/platforms/sky130hd
set mode $env(TIMING_MODE)
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
define_corners slow fast
read_liberty -corner slow $env(SLOW_LIB)
read_liberty -corner fast $env(FAST_LIB)
read_db $env(TIMING_DB)

# PARASITICS
# Loaded ahead of the constraints, because the port budgets are taken from
# the clock arrivals that they give.
switch $env(TIMING_PARASITICS) {
    placement {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
    }
    global_routing {
        source $platform_dir/setRC.tcl
        estimate_parasitics -global_routing
    }
    default {
        foreach corner {slow fast} {
            read_spef -corner $corner $env(TIMING_PARASITICS)/column_module.$corner.spef
        }
    }
}

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $env(TIMING_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
check_setup -verbose

# SLACK
foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    set setup_tns [total_negative_slack -max -corner $corner]
    set hold_tns [total_negative_slack -min -corner $corner]
    puts [format "FIGURE %s %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f ns" \
        $mode $corner $setup $setup_tns $hold $hold_tns]
}

# CLOCK ARRIVALS
# Register clock pins behind a clock gate are told apart from the others, so
# that the gated branches can be held against the free ones.
set block [ord::get_db_block]

proc gated_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            lappend sinks [string map {\\ ""} [$inst getName]]
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[gated_sinks [$output getNet]]
                }
            }
        }
    }
    return $sinks
}

set gated {}
set gates 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]} {
        incr gates
        foreach name [gated_sinks [[$inst findITerm GCLK] getNet]] {
            dict set gated $name 1
        }
    }
}

foreach corner {slow fast} {
    set all {}
    set behind_gate {}
    set free {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
        if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            continue
        }
        set arrival [expr {($early + $late) / 2}]
        lappend all $arrival
        if {[dict exists $gated [get_full_name [$pin instance]]]} {
            lappend behind_gate $arrival
        } else {
            lappend free $arrival
        }
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    puts [format "FIGURE %s %s clock insertion min %.3f mean %.3f max %.3f skew %.3f ns over %d registers" \
        $mode $corner $low $mean $high [expr {$high - $low}] [llength $all]]
    foreach group {behind_gate free} {
        set values [set $group]
        if {![llength $values]} {
            continue
        }
        puts [format "FIGURE %s %s clock insertion %s min %.3f max %.3f ns over %d registers" $mode $corner \
            [string map {_ " "} $group] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
    }
}
puts "FIGURE $mode clock gates $gates, [dict size $gated] registers behind them"

# REPORTS
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
