# PROJECT CHECKS ON THE CHANGED TOP
# The project's checks read the changed layout, the chain files of the change
# and its list of used spares in place of the start's. The partition is the
# start's own. The checks never rebuild the released levels, so their layout
# stamps are taken as they stand. The IR sum is not among them, because it
# reads the sign-off run of the change's own configuration.
ECO_CHECK_DB ?= $(ECO_RESULTS)/6_final.odb
ECO_CHECK_FINAL ?= $(ECO)/final
ECO_CHECK_RUN = $(ECO)/checks
ECO_CHECK_LAYOUT = $(ECO_CHECK_DB) \
    $(addprefix $(ECO_CHECK_FINAL)/castlegar_bpe_top.,def v gds slow.spef typ.spef fast.spef) \
    $(addprefix $(ECO_START)/castlegar_bpe_top.,odb slow.spef fast.spef)

ECO_CHECK_VARIABLES = SPARE_CHANGES=$(ECO_CHANGES) \
    FLAT_RUN=$(ECO)/flat FLAT_TOP_NETLIST=$(ECO_CHECK_FINAL)/castlegar_bpe_top.v \
    FLAT_TOP_SPEF=$(ECO_CHECK_FINAL)/castlegar_bpe_top.CORNER.spef \
    BUS_TABLE_DEF=$(ECO_CHECK_FINAL)/castlegar_bpe_top.def BUS_TABLE_OUTPUT=$(ECO_CHECK_RUN)/bus_table.rst \
    TOP_SCAN_NETLIST=$(ECO_CHECK_FINAL)/castlegar_bpe_top.v TOP_SCAN_CHAINS=$(ECO)/scan_chains.txt \
    CHECKS=$(ECO_CHECK_RUN) FOUR_STATE=$(ECO_CHECK_RUN)/four_state \
    FOUR_STATE_TOP_NETLIST=$(ECO_CHECK_FINAL)/castlegar_bpe_top.v \
    TOP_CHECK_DB=$(ECO_CHECK_DB) TOP_CHECK_LOG=$(ECO_CHECK_RUN)/top_check.log \
    CHECK_SCAN_ORDER=$(ECO)/scan_order.top.txt \
    POWER_FEEDS_TOP_DEF=$(ECO_CHECK_FINAL)/castlegar_bpe_top.def
ECO_CHECKS := eco-spares eco-clock-report flat-timing clock-tree bus-table scan-shift-top four-state \
    check-floorplan top-check power-feeds-check

.PHONY: eco-checks eco-layout-files eco-spares eco-clock-report eco-scan-files

eco-checks: eco-layout-files eco-scan-files
	@failed=""; \
	for step in $(ECO_CHECKS); do \
	    $(MAKE) --no-print-directory -o $(TOP)/place.done -o $(COLUMN)/place.done $$step $(ECO_CHECK_VARIABLES) \
	        || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi; \
	echo "eco-checks: every check passed on the changed top"

eco-layout-files:
	@missing=0; \
	for file in $(ECO_CHECK_LAYOUT) $(ECO_CHANGES); do \
	    [ -s $$file ] || { echo "FAIL changed layout file missing or empty: $$file"; missing=1; }; \
	done; \
	exit $$missing

# SCAN CHAIN FILES OF THE CHANGE
# A new flop takes its place before the flop whose scan input the list moves
# onto it. The top check reads the top's own chains from the order alone.
eco-scan-files: $(ECO)/scan_chains.txt $(ECO)/scan_order.top.txt

$(ECO)/scan_chains.txt $(ECO)/scan_order.txt &: $(ECO_CHANGES) $(TOP)/scan_chains.txt $(TOP)/scan_order.txt \
    flow/eco/scan_files.py
	@mkdir -p $(ECO)
	python3 flow/eco/scan_files.py --chains $(TOP)/scan_chains.txt --order $(TOP)/scan_order.txt \
	    --changes $(ECO_CHANGES) --chains-out $(ECO)/scan_chains.txt --order-out $(ECO)/scan_order.txt

$(ECO)/scan_order.top.txt: $(ECO)/scan_order.txt
	awk '$$1 == 8 || $$1 == 9' $< > $@
	test $$(wc -l < $@) -eq $$(awk '$$1 == 8 || $$1 == 9 {sum += $$5} END {print sum}' $(ECO)/scan_chains.txt)

# SPARE COUNT
eco-spares: export SPARE_CHANGES = $(ECO_CHANGES)
eco-spares:
	@mkdir -p $(ECO_CHECK_RUN)
	$(call spare_check,flow/top/spare_plan.tcl,$(ECO_CHECK_DB),$(ECO_CHECK_RUN)/spares.log)

# CLOCK LOADS AGAINST THE START
# Each corner reads the start layout first and writes its leaf table, which
# the changed top is then held to: each clock gains the used spare flops on
# the leaves that the list names, and no other sink. Leaves whose load moved
# by more than 0.5 fF, a fifth of one flop's clock pin at ss, are listed with
# the change, which is coupling to the new wires.
ECO_CLOCK_LOAD_FF := 0.5

# $(call eco_clock_session,CORNER,DATABASE,SPEF_PREFIX,SDC,LOG,EXTRA)
eco_clock_session = CLOCK_CORNER=$(1) CLOCK_DB=$(2) CLOCK_SPEF=$(3).$(1).spef CLOCK_SDC=$(4) \
    SRAM_LEF=$(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef COLUMN_LEF=$(COLUMN_ABSTRACT)/column_module.lef \
    CLOCK_LIBS="$(CORNER_LIB_$(1)) $(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
        $(COLUMN_ABSTRACT)/column_module_$(1).lib" \
    COLUMN_LIB=$(COLUMN_ABSTRACT)/column_module_$(1).lib CLOCK_LOAD_TOLERANCE=$(ECO_CLOCK_LOAD_FF) \
    $(6) \
    $(PNR_RUN) flow/top/clock_report.tcl > $(5) 2>&1

eco-clock-report:
	@mkdir -p $(ECO_CHECK_RUN)/clocks
	@status=0; \
	$(foreach corner,slow fast,\
	    $(call eco_clock_session,$(corner),$(ECO_START)/castlegar_bpe_top.odb,$(ECO_START)/castlegar_bpe_top,$(TOP_SDC),\
	        $(ECO_CHECK_RUN)/clocks/start.$(corner).log,\
	        SPARE_CHANGES= CLOCK_LEAVES=$(ECO_CHECK_RUN)/clocks/start.$(corner).leaves) || status=1; \
	    $(call eco_clock_session,$(corner),$(ECO_CHECK_DB),$(ECO_CHECK_FINAL)/castlegar_bpe_top,$(TOP_SDC),\
	        $(ECO_CHECK_RUN)/clocks/eco.$(corner).log,\
	        SPARE_CHANGES=$(ECO_CHANGES) CLOCK_BASELINE=$(ECO_CHECK_RUN)/clocks/start.$(corner).leaves \
	        CLOCK_LEAVES=$(ECO_CHECK_RUN)/clocks/eco.$(corner).leaves) || status=1; \
	    echo "corner $(corner)"; \
	    grep -E '^(leaves|SPARES|FAIL)' $(ECO_CHECK_RUN)/clocks/start.$(corner).log | sed 's/^/  start: /'; \
	    grep -E '^(leaves|SPARES|FAIL|PASS|core_clk|apb |  (core|apb)_clk leaf)' $(ECO_CHECK_RUN)/clocks/eco.$(corner).log | sed 's/^/  changed: /'; \
	    grep -q '^PASS core_clk [0-9]* sinks' $(ECO_CHECK_RUN)/clocks/eco.$(corner).log || status=1; \
	    grep -q '^PASS apb_clk [0-9]* sinks' $(ECO_CHECK_RUN)/clocks/eco.$(corner).log || status=1;) \
	! grep -q '^FAIL' $(ECO_CHECK_RUN)/clocks/*.log && exit $$status
