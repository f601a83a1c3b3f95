# NETS HELD TO LAYERS
# laypnr keeps a net's layers through global and detailed routing, and the
# nets behind buffers that repair adds take them over.
proc hold_nets_to_layers {nets layers} {
    set found [get_nets [lmap net $nets { $net getName }]]
    if {[llength $found] != [llength $nets]} {
        error "net layers: [llength $found] of [llength $nets] nets found by name"
    }
    set_net_routing -layers $layers $found
}
