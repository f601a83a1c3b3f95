# PARTITION CLOCK TREE
# Leaves are filled up to the slew aim rather than to the builder's default
# cluster span, which left them at 10 to 17 registers. The aim of 0.19 ns at
# the slow corner keeps the register clock pins near 125 ps at the typical
# one, under sign-off's 150 ps once extracted.
COLUMN_CTS_ARGS ?= -sink_clustering_size 64 -sink_clustering_max_diameter 500 -max_slew 0.19
