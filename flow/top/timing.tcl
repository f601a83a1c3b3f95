# SLOW CORNER
foreach lib [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
        $::env(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
        $::env(COLUMN_ABSTRACT)/column_module_slow.lib] {
    read_liberty $lib
}
read_db $::env(TOP_RESULTS)/3_place.odb
read_sdc $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# PATH GROUPS
# Paths that start or end in a partition depend on its budget; the rest are
# the top's own.
set columns [get_cells -filter "ref_name == column_module" *]
group_path -name into_columns -to $columns
group_path -name from_columns -from $columns

report_checks -path_delay max -group_path_count 3 -digits 3 -fields {slew cap fanout}
foreach group {into_columns from_columns core_clk apb_clk} {
    sta::with_output_to_variable text [list report_checks -path_delay max -path_group $group -format end -digits 3]
    set worst none
    regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> worst
    puts "group $group worst $worst"
}
puts "worst slack [sta::format_time [sta::worst_slack_cmd max] 3]"
puts "total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 3]"
report_check_types -max_slew -max_capacitance -max_fanout -violators
