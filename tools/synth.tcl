# Arguments: top, netlist, stages folder, constraints, RTL files
lassign $argv top netlist stages sdc
set sources [lrange $argv 4 end]
set platform $env(FLOW_HOME)/platforms/sky130hd

# LIBRARIES
set_thread_count $env(SYNTH_THREADS)
read_liberty $env(SLOW_LIB)
if {[info exists env(SYNTH_MACRO_LIBS)]} {
    foreach lib $env(SYNTH_MACRO_LIBS) {
        read_liberty $lib
    }
}
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef

# CELL CHOICE
# Scan flops, enable flops and latches stay out: the layout swaps every flop
# for its scan twin after the floorplan, and the enable flops' scan twin is
# slow. Clock gates come only from the RTL wrapper.
set_dont_use {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__sdlclkp*
    sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*
}
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI}

# REGISTERS
# Registers keep their names and polarity so that sign-off's RTL check and the
# equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# DESIGN
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -stages $stages
report_results
report_cell_usage -flat > [file rootname $netlist].cells.txt
report_checks -path_count 20 > [file rootname $netlist].paths.txt
write_netlist $netlist
