source [file join [file dirname [info script]] .. common spares.tcl]
source [file join [file dirname [info script]] spare_plan.tcl]
spare_create_plan $spare_plan 30 1
