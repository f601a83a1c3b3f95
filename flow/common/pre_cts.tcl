# TOOL SETTINGS
if {[info exists ::env(ROUTER_SETTINGS_TCL)]} {
    source $::env(ROUTER_SETTINGS_TCL)
}

# TIE CELL PADDING
# A conb_1 that abuts some cells breaks the kit's npc.2 rule, so it keeps one
# site free on each side through every later legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

source [file join [file dirname [info script]] cts_cells.tcl]
