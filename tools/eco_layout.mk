# ECO ROUTE
# laypnr cures antenna violations at the end of its detailed route, with
# cells too unless it is told to use metal bridges alone. The metal-only
# change adds no cell.
export ECO_ROUTE_OPTIONS := -bridge_antennas

# ECO WIRING CHECK
# The spliced layout is checked for wiring faults with laypnr's own check.
export ECO_WIRING_CHECK_TCL := $(CURDIR)/tools/wiring_check.tcl
