# One corner per session: with several corners loaded, every view would take
# the slow corner's clock-to-output and hide hold misses at the top.
set platform_dir $env(FLOW_HOME)/platforms/sky130hd
set corner $env(ABSTRACT_CORNER)
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_liberty $env(ABSTRACT_LIB)
read_db $env(RESULTS_DIR)/6_final.odb
read_spef $env(SPEF_DIR)/column_module.$corner.spef

# The constraints come without set_driving_cell, which would otherwise be
# counted into every arc of the model.
set ::clock_tree_built 1
foreach sdc $env(ABSTRACT_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

write_timing_model -library_name column_module_$corner $env(ABSTRACT_DIR)/column_module_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $env(ABSTRACT_DIR)/column_module.lef
}
