# FINAL VIEWS
read_db $::env(TOP_RESULTS)/6_final.odb
set final $::env(TOP_DIR)/final
write_def $final/castlegar_bpe_top.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} \
    $final/castlegar_bpe_top.v

# PARASITICS PER CORNER
# The slow corner takes the kit's maximum RC rules, the fast corner its
# minimum and the typical corner its nominal rules.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner variant} {slow max fast min typ nom} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules.$variant.calibre
    write_spef $final/castlegar_bpe_top.$corner.spef
}
