# ROUTED PARTITION
set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
read_liberty $::env(BUDGET_LIB)
read_db $::env(BUDGET_DB)
read_spef $::env(BUDGET_SPEF)

# BUDGETS
# The generated file alone, without the project's constraints or the
# clock-arrival helper.
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
set failed 0

# PORT PATHS
# Setup is judged at the slow corner only, hold at both.
set checks [expr {$corner eq "slow" ? {max min} : {min}}]
foreach side $checks {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach {direction ports} [list in [all_inputs] out [all_outputs]] {
        set through [expr {$direction eq "in" ? "-from" : "-to"}]
        set paths [find_timing_paths -path_delay $side $through $ports -group_path_count 1]
        if {![llength $paths]} {
            puts "FAIL $mode $corner $check $direction: no port path found"
            set failed 1
            continue
        }
        set slack [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
        puts [format "FIGURE %s %s %s %s worst port slack %.3f ns" $mode $corner $check $direction $slack]
        if {$slack < 0} {
            set failed 1
        }
    }
}

report_checks -path_delay max -from [all_inputs] -format end -group_path_count 5 -digits 3
report_checks -path_delay max -to [all_outputs] -format end -group_path_count 5 -digits 3
report_checks -path_delay min -from [all_inputs] -format end -group_path_count 5 -digits 3
report_checks -path_delay min -to [all_outputs] -format end -group_path_count 5 -digits 3

if {$failed} {
    puts "FAIL $mode $corner: the budgets do not hold on the routed partition"
    exit 1
}
puts "PASS $mode $corner budgets hold on the routed partition"
