# TOP CLOCK TREE
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it.
# The top's own tree gets 0.3 ns of the 0.8 ns allowed across both levels.
# Cells and leaf clusters are set in flow/top/config.mk, and leaves are
# filled up to the partition's slew aim of 0.19 ns at the slow corner.
TOP_CTS_ARGS ?= -max_slew 0.19 -max_skew 0.3

# BUS LAYERS
# The long buses' plan lives in flow/top/bus_plan.tcl; laypnr holds their
# nets to the planned layers with a command of its own.
export NET_LAYERS_TCL := $(CURDIR)/tools/net_layers.tcl
