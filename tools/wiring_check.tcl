# WIRING FAULTS
# laypnr checks the routed metal of every net for opens, dead ends, rings and
# overlapping joints with a command of its own, and returns the fault count.
proc count_wiring_faults {} {
    return [check_wiring -verbose]
}
