# LIBRARIES
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# NETLISTS
read_verilog $::env(FLAT_COLUMN_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier castlegar_bpe_top
set columns {U0_col_column_module U1_col_column_module U2_col_column_module U3_col_column_module}

# PARASITICS
source [file join [file dirname [info script]] annotation.tcl]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ASSERTION TO THE APB RESPONSE
# The assertion of IO_core_rst_n clears the handshake reset synchronizer and
# the link-ready flag through their clear pins, and the flag takes back the
# response to a CTRL write. Sign-off leaves clear arcs off, so this path is
# untimed there. It is measured here as a plain delay from port to port.
set sta_preset_clear_arcs_enabled 1
set failed 0
foreach side {min max} {
    set paths [find_timing_paths -from [get_ports IO_core_rst_n] -fall_from [get_ports IO_core_rst_n] \
        -to [get_ports IO_apb_pready] -path_delay $side -unconstrained -group_path_count 1]
    if {![llength $paths]} {
        puts "FAIL $mode $corner: no path from IO_core_rst_n to IO_apb_pready"
        set failed 1
        continue
    }
    set path [lindex $paths 0]
    set points [get_property $path points]
    set start [get_property [lindex $points 0] arrival]
    set end [get_property [lindex $points end] arrival]
    puts [format "FIGURE %s %s IO_core_rst_n fall to IO_apb_pready fall, %s delay %.3f ns" \
        $mode $corner $side [expr {$end - $start}]]
}
report_checks -from [get_ports IO_core_rst_n] -to [get_ports IO_apb_pready] -unconstrained \
    -path_delay max -fields {slew cap fanout} -digits 3

if {$failed} {
    exit 1
}
