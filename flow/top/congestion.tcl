# The clock tree is not built yet, so clock nets route as plain signals.
read_db $::env(TOP_RESULTS)/3_place.odb
set_global_routing_layer_adjustment met1-met5 0.2
set_routing_layers -signal met1-met5 -clock met3-met5
source [file join [file dirname [info script]] bus_layers.tcl]
global_route -congestion_iterations 30 \
    -congestion_report_file $::env(TOP_DIR)/congestion.rpt -verbose
