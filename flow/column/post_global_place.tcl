source [file join [file dirname [info script]] port_cells.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
