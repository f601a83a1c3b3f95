# TOP ABSTRACT
# Written from the routed database, so the pins are where the router left
# them and every routed layer is blocked over the whole outline.
read_db $::env(ABSTRACT_DB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
