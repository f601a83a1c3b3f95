# LAYER ADJUSTMENTS
# The lower layers keep a reserve for pin access and the rails. A partition
# has only met1 and met3 for horizontal wires, and the message unit needs
# most of them, so met1 keeps more of its tracks than on a five-layer block.
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.20
set_global_routing_layer_adjustment met4 0.15

# TIE CELL PADDING
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
