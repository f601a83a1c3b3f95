# POWER RECOVERY
# Cells on paths with slack are sized down once a routed layout has shown
# what is left, so the step stays off (POWER_RECOVERY=0) until then. Setup
# keeps 0.3 ns at the slow corner, and hold the flow's margin at the fast
# one, above the 0.05 ns that each level must keep.
if {[env_var_equals POWER_RECOVERY 1]} {
    global_route -start_incremental
    estimate_parasitics -global_routing
    repair_timing -recover_power 100 -setup_margin 0.3
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
}
