# PARTITION CLOCK TREE
# Cells and leaf clusters are set in flow/column/config.mk. laypnr's own
# -max_slew fills each leaf up to the slew aim. The aim of 0.19 ns at the
# slow corner keeps the register clock pins near 125 ps at the typical one,
# under sign-off's 150 ps once extracted.
COLUMN_CTS_ARGS ?= -max_slew 0.19
