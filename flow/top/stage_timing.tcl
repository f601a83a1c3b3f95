# TIMING OF A STAGE
# One mode and one corner per session, with the constraints read against the
# built tree, on extracted parasitics or, before routing, on estimates.
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc constraints/castlegar_bpe_top.$mode.sdc
set_propagated_clock [all_clocks]
if {$::env(TIMING_SPEF) ne ""} {
    read_spef $::env(TIMING_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics $::env(TIMING_ESTIMATE)
}

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "FIGURE %s %s setup %.3f ns, TNS %.3f ns, hold %.3f ns, hold TNS %.3f ns" $mode $corner \
    $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
