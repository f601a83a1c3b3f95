# DESIGN
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_liberty $::env(SLOW_LIB)
read_db $::env(STAGE_DB)
read_spef $::env(STAGE_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# MESSAGE STAGES
source [file join [file dirname [info script]] trial_stages.tcl]

set paths [find_timing_paths -path_delay max -slack_max $::env(STAGE_SLACK_LIMIT) \
    -group_path_count 1000000 -endpoint_path_count 1]
set stages {}
foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set stage [stage_of $end]
    if {!$stage} {
        continue
    }
    set slack [get_property $path slack]
    if {![dict exists $stages $stage]} {
        dict set stages $stage [dict create worst $slack failing 0 path $path]
    } elseif {$slack < [dict get $stages $stage worst]} {
        dict set stages $stage worst $slack
        dict set stages $stage path $path
    }
    if {$slack < 0} {
        dict set stages $stage failing [expr {[dict get $stages $stage failing] + 1}]
    }
}

foreach stage [lsort -integer [dict keys $stages]] {
    set path [dict get $stages $stage path]
    puts [format "STAGE routed func | %d | worst %.3f | failing %d | %s -> %s" $stage \
        [dict get $stages $stage worst] [dict get $stages $stage failing] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {[dict size $stages] != 7} {
    puts "FAIL routed func: paths of [dict size $stages] message stages within $::env(STAGE_SLACK_LIMIT) ns, not 7"
    exit 1
}
puts "PASS routed func timed"
