# PLACED DESIGN
set platform_dir $env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
if {[info exists env(FAST_LIB)]} {
    define_corners slow fast
    read_liberty -corner slow $env(SLOW_LIB)
    read_liberty -corner fast $env(FAST_LIB)
} else {
    read_liberty $env(SLOW_LIB)
}
read_db $env(RESULTS_DIR)/3_place.odb
