# ROUTED DESIGN
set platform_dir $env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_liberty $env(SLOW_LIB)
read_db $env(RESULTS_DIR)/6_final.odb

# EXTRACTION
# Each corner takes the kit's rules of its own process corner: maximum
# wiring at the slow corner, minimum at the fast one and nominal at typical.
set rules $env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner process} {slow max typ nom fast min} {
    define_process_corner -ext_model_index 0 $process
    extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$process.calibre
    write_spef $env(SPEF_DIR)/column_module.$corner.spef
}
