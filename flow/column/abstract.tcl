# One corner per session: with several corners loaded, every view would take
# the slow corner's clock-to-output and hide hold misses at the top.
set platform_dir $env(FLOW_HOME)/platforms/sky130hd
set corner $env(ABSTRACT_CORNER)
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_liberty $env(ABSTRACT_LIB)
read_db $env(RESULTS_DIR)/3_place.odb
read_sdc $env(ABSTRACT_DIR)/column_module.abstract.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name column_module_$corner $env(ABSTRACT_DIR)/column_module_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $env(ABSTRACT_DIR)/column_module.lef
}
