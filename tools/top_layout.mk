# TOP CLOCK TREE
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it.
# The top's own tree gets 0.3 ns of the 0.8 ns allowed across both levels.
# Leaves are filled up to a slew aim of 0.19 ns at the slow corner, as in the
# partition, rather than to the builder's default cluster span.
TOP_CTS_ARGS ?= -sink_clustering_size 64 -sink_clustering_max_diameter 500 -max_slew 0.19 -max_skew 0.3

# BUS LAYERS
# The long buses' plan lives in flow/top/bus_plan.tcl; laypnr holds their
# nets to the planned layers with a command of its own.
export NET_LAYERS_TCL := $(CURDIR)/tools/net_layers.tcl
