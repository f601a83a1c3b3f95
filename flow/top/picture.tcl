set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $::env(COLUMN_ABSTRACT)/column_module.lef

read_def $::env(TOP_DIR)/placed.def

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
save_image -resolution 2.0 [file normalize $::env(TOP_DIR)/castlegar_bpe_top_placed.png]
