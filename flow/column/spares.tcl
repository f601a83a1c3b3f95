source [file join [file dirname [info script]] .. common spares.tcl]
source [file join [file dirname [info script]] spare_plan.tcl]

# The rows here are half full, so each spare keeps two free sites after it
# and the legalizer moves few neighbours.
spare_create_plan $spare_plan 24 2
