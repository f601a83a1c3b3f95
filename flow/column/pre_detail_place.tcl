# PORT CELLS BEFORE THE TIE PADDING
# Any placement padding changes how the whole partition legalizes, and with
# the tie padding an east-edge port register landed 31.5 um from its pin.
# The port cells are therefore legalized and held first, and the padded pass
# then places the rest around them.
detailed_placement
source [file join [file dirname [info script]] port_cells_fix.tcl]
source [file join [file dirname [info script]] .. common tie_padding.tcl]
