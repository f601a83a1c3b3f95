source [file join [file dirname [info script]] power_recovery.tcl]

# ANTENNA REPAIR
# A margin of 30% below the allowed ratios leaves room for the detours of
# detailed routing.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
