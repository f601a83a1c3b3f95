# CLOCK TREE CELLS
# The tree is built from the level's named list alone, so that the builder
# cannot fall back on its own choice of family. Every named cell must be a
# size of the level's clock family and exist in the libraries.
set family $::env(CLOCK_FAMILY)
foreach cell [concat $::env(CTS_BUF_LIST) $::env(CTS_ROOT_BUF)] {
    if {![regexp "^${family}_\[0-9\]+\$" $cell]} {
        error "clock tree: $cell is not a size of $family"
    }
    if {![llength [get_lib_cells -quiet */$cell]]} {
        error "clock tree: $cell is in no library"
    }
}
set_cts_config -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
puts "clock tree: $::env(CTS_BUF_LIST), root $::env(CTS_ROOT_BUF),\
    clusters of $::env(CTS_CLUSTER_SIZE) sinks within $::env(CTS_CLUSTER_DIAMETER) um"
