# EQUIVALENCE OF A CHANGE LIST
# $(call eco_equivalence,CHANGES,START_NETLIST,REFERENCE_NETLIST,FOLDER)
# The list is applied to the start netlist, and the result is proved against
# the reference register by register. Both netlists lose their scan outputs,
# and scan is held off.
define eco_equivalence
	rm -rf $(4) && mkdir -p $(4)/in
	python3 flow/eco/apply_changes.py $(2) $(4)/in/net.v --changes $(1) \
	    --liberty $(SLOW_LIB) --drop-port IO_scan_out
	python3 flow/eco/apply_changes.py $(3) $(4)/in/ref.v --liberty $(SLOW_LIB) --drop-port IO_scan_out
	cp $(SLOW_LIB) $(4)/in/cells.lib
	cp $(COLUMN_ABSTRACT)/column_module_slow.lib $(4)/in/column_module.lib
	cp $(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $(4)/in/sram.lib
	sed -e 's/@THREADS@/$(FLOW_THREADS)/g' tools/eco_equiv.yaml > $(4)/job.yaml
	cd $$(realpath $(4)) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
	    status=$$?; grep -E 'Verdict|Found difference|diagnosis' equiv.log; exit $$status
endef
