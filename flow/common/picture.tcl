set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}

read_def $::env(PICTURE_DEF)

# Power straps and their pins hide the cells at this scale, and save_image
# runs without the display controls, so this session drops them before drawing.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach terminal [$net getBTerms] {
            odb::dbBTerm_destroy $terminal
        }
    }
}
save_image -resolution $::env(PICTURE_RESOLUTION) [file normalize $::env(PICTURE_PNG)]
