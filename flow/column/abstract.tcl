# One corner per session: with several corners loaded, every view would take
# the slow corner's clock-to-output and hide hold misses at the top.
set platform_dir $env(FLOW_HOME)/platforms/sky130hd
set corner $env(ABSTRACT_CORNER)
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_liberty $env(ABSTRACT_LIB)
read_db $env(RESULTS_DIR)/6_final.odb
read_spef $env(SPEF_DIR)/column_module.$corner.spef

# RESET ARCS
# The top holds I_scan_mode at 0 in func and at 1 in shift, and a model has
# one set of arcs at I_rst_n, so each corner is written twice. The functional
# view times the synchronizer on the propagated clock. The bypass session
# times the reset tree with ideal clocks, because the top bounds that path
# from its own port without clock latency, and only its I_rst_n arcs are
# kept.
switch $env(ABSTRACT_RESET) {
    functional {
        set ::clock_tree_built 1
        set scan_mode 0
        set model $env(ABSTRACT_DIR)/column_module_$corner.lib
    }
    bypass {
        set ::clock_tree_built 0
        set scan_mode 1
        set model $env(ABSTRACT_DIR)/column_module_$corner.bypass.lib
    }
    default {
        error "abstract: unknown reset view '$env(ABSTRACT_RESET)'"
    }
}

# The constraints come without set_driving_cell, which would otherwise be
# counted into every arc of the model.
foreach sdc $env(ABSTRACT_SDC) {
    read_sdc $sdc
}
set_case_analysis $scan_mode [get_ports I_scan_mode]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

write_timing_model -library_name column_module_$corner $model
if {$corner eq "slow" && $scan_mode == 0} {
    write_abstract_lef -bloat_occupied_layers $env(ABSTRACT_DIR)/column_module.lef
}
