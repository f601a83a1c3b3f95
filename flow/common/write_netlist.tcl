source [file dirname [info script]]/open_placed.tcl

# Ports named in DROP_PORTS leave this session's copy only, for an
# equivalence check against RTL that drives them differently.
set block [ord::get_db_block]
foreach pattern $env(DROP_PORTS) {
    foreach bterm [$block getBTerms] {
        if {[string match "$pattern*" [$bterm getName]]} {
            $bterm disconnect
            odb::dbBTerm_destroy $bterm
        }
    }
}

write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} \
    $env(NETLIST_OUT)
