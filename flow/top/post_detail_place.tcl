set ::spare_plan_file [file join [file dirname [info script]] spare_plan.tcl]
source [file join [file dirname [info script]] .. common spare_hold.tcl]
