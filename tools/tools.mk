# SYNTHESIS
SYNTH_EXE ?= gatesyn

# $(call synthesize,TOP,NETLIST,STAGES,SDC,SOURCES)
define synthesize
	@mkdir -p $(dir $(2))
	SLOW_LIB=$(SLOW_LIB) SYNTH_THREADS=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME) \
	    $(SYNTH_EXE) --run-record $(basename $(2)).record.json tools/synth.tcl $(1) $(2) $(3) $(4) $(5) \
	    > $(basename $(2)).log 2>&1 || (tail -30 $(basename $(2)).log; exit 1)
	@grep -E 'FLOW-040|^cells|^registers|^area|^worst slack' $(basename $(2)).log
endef

# PLACE AND ROUTE
PNR_EXE ?= /usr/local/bin/laypnr
PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS)

# EQUIVALENCE
EQUIV_EXE ?= eqcheck

# $(call equivalence,TOP,RTL_SOURCES,NETLIST,STAGES,FOLDER)
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the resolved folder with its inputs one level below.
define equivalence
	rm -rf $(5) && mkdir -p $(5)/in
	cp $(3) $(5)/in/net.v
	cp $(SLOW_LIB) $(5)/in/cells.lib
	cp -r $(4) $(5)/in/stages
	$(SYNTH_EXE) ref --top $(1) --lib $(SLOW_LIB) --remove-port O_scan_out \
	    --findings $(5)/in/ref.findings -o $(5)/in/ref.v $(2)
	sed -e 's/@TOP@/$(1)/g' -e 's/@THREADS@/$(FLOW_THREADS)/g' tools/equiv.yaml > $(5)/job.yaml
	cd $$(realpath $(5)) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
	    status=$$?; tail -5 equiv.log; exit $$status
endef

# SYNTHESIS ENDPOINTS
# $(call synth_endpoints,NETLIST,TOP,SDC,LIST)
# Setup slack of every endpoint of a synthesized netlist, with synthesis's
# own wire estimate. The list's lines read "Endpoint PIN, slack NS, from PIN".
define synth_endpoints
	SLOW_LIB=$(SLOW_LIB) FLOW_HOME=$(FLOW_HOME) $(SYNTH_EXE) tools/synth_endpoints.tcl $(1) $(2) $(3) $(4) \
	    > $(4:.txt=.log) 2>&1 || (tail -20 $(4:.txt=.log); exit 1)
endef
