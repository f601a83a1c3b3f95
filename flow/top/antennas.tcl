source $::env(PROJECT_DIR)/flow/common/power_recovery.tcl

# SLEW AFTER HOLD REPAIR
# Hold repair on the global routes runs after the last slew repair, and one of
# its buffers drove 570 um of wire at 1.7 ns. Slews are repaired once more.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt

# ANTENNAS
# The 30% margin covers detailed routes that run longer than the global route.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
