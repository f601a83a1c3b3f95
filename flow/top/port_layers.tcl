source [file join [file dirname [info script]] bus_plan.tcl]

# PORT NETS ON THE UPPER LAYERS
if {![info exists ::env(NET_LAYERS_TCL)]} {
    error "port layers: NET_LAYERS_TCL names no file that holds nets to layers"
}
source $::env(NET_LAYERS_TCL)
foreach entry [dict keys $::port_plan] {
    set nets [port_nets $entry]
    set layers [dict get $::port_plan $entry layers]
    if {![llength $nets]} {
        error "port layers: no net found for $entry"
    }
    hold_nets_to_layers $nets $layers
    puts "port layers: $entry, [llength $nets] nets on $layers"
}
