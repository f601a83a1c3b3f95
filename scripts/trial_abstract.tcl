# PLACED PARTITION
# One corner per session, as for the routed views, so that no view takes the
# slow corner's clock-to-output.
set platform_dir $env(FLOW_HOME)/platforms/sky130hd
set corner $env(ABSTRACT_CORNER)
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_liberty $env(ABSTRACT_LIB)
read_db $env(ABSTRACT_DB)

# CONSTRAINTS AND WIRES
# No tree exists yet, so the clock stays ideal and the port budgets count from
# the clock edge itself. Wires are the placement estimate.
set ::clock_tree_built 0
foreach sdc $env(ABSTRACT_SDC) {
    read_sdc $sdc
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name column_module_$corner $env(ABSTRACT_DIR)/column_module_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $env(ABSTRACT_DIR)/column_module.lef
}
