source [file dirname [info script]]/open_placed.tcl
write_def $env(RESULTS_DIR)/3_place.def
