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

# RESET ARCS
# As for the routed views: once with the reset synchronizer in use, and once
# through the scan bypass for the arcs at I_rst_n alone.
switch $env(ABSTRACT_RESET) {
    functional {
        set_case_analysis 0 [get_ports I_scan_mode]
        set model $env(ABSTRACT_DIR)/column_module_$corner.lib
    }
    bypass {
        set_case_analysis 1 [get_ports I_scan_mode]
        set model $env(ABSTRACT_DIR)/column_module_$corner.bypass.lib
    }
    default {
        error "trial abstract: unknown reset view '$env(ABSTRACT_RESET)'"
    }
}

write_timing_model -library_name column_module_$corner $model
if {$corner eq "slow" && $env(ABSTRACT_RESET) eq "functional"} {
    write_abstract_lef -bloat_occupied_layers $env(ABSTRACT_DIR)/column_module.lef
}
