read_db $::env(TOP_RESULTS)/3_place.odb
write_def $::env(TOP_DIR)/placed.def
