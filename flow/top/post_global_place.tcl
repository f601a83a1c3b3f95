source [file join [file dirname [info script]] release_regions.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] column_outputs.tcl]
source [file join [file dirname [info script]] spares.tcl]
