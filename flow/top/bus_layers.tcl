source [file join [file dirname [info script]] .. common tie_padding.tcl]
source [file join [file dirname [info script]] bus_plan.tcl]

# LAYERS OF THE LONG BUSES
# Buffers that repair adds later on these nets take over their layers.
if {![info exists ::env(NET_LAYERS_TCL)]} {
    error "bus layers: NET_LAYERS_TCL names no file that holds nets to layers"
}
source $::env(NET_LAYERS_TCL)
foreach bus [dict keys $::bus_plan] {
    if {![dict exists $::bus_plan $bus drivers]} {
        continue
    }
    set nets [bus_nets $bus]
    set layers [dict get $::bus_plan $bus layers]
    if {![llength $nets]} {
        error "bus layers: no net found for $bus"
    }
    hold_nets_to_layers $nets $layers
    puts "bus layers: $bus, [llength $nets] nets on $layers"
}

# The scan ports' nets were held after global placement. Repair has added
# repeaters since, so they are found and held again.
source [file join [file dirname [info script]] port_layers.tcl]
