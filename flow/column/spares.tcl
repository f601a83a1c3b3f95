source [file join [file dirname [info script]] .. common spares.tcl]
source [file join [file dirname [info script]] spare_plan.tcl]

# The clusters at the phase sequencer and the stage valids lie in the
# message unit, the partition's most crowded area. Four free sites after
# each spare keep a cluster's density near the rows' 50%. With two, the
# first global route ran 281 gcell edges over capacity against 36.
spare_create_plan $spare_plan 24 4
