# SAVED STAGE
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
foreach lib $::env(ESTIMATE_LIBS) {
    read_liberty $lib
}
read_db $::env(ESTIMATE_DB)

# NETLIST AND PARASITICS
# Stands in for the extracted SPEF until the level is routed. The estimate
# has one set of layer values, so the same file serves both corners.
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getGuides] ne ""} {
        set routed 1
        break
    }
}
if {$routed} {
    estimate_parasitics -global_routing -spef_file $::env(ESTIMATE_SPEF)
} else {
    estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
}
write_verilog $::env(ESTIMATE_NETLIST)
puts "estimate [expr {$routed ? "global routing" : "placement"}] [$block getName]"
