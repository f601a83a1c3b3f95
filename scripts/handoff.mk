# HAND-OFF VIEWS
# Everything chip integration receives, copied or written from the routed
# databases of both levels into one folder. Nothing here reruns a flow.
HANDOFF := $(BUILD)/handoff
HANDOFF_COLUMN := $(HANDOFF)/column_module
HANDOFF_TOP := $(HANDOFF)/castlegar_bpe_top
HANDOFF_REPORTS := $(HANDOFF)/reports
HANDOFF_CORNERS := slow:ss_100C_1v60 typ:tt_025C_1v80 fast:ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_GATE_AREA := 0.06

corner_names = $(foreach corner,$(HANDOFF_CORNERS),$(lastword $(subst :, ,$(corner))))

HANDOFF_VIEWS := \
    $(addprefix $(HANDOFF_COLUMN)/column_module,.gds .lef .v) \
    $(foreach name,$(corner_names),$(HANDOFF_COLUMN)/column_module.$(name).lib $(HANDOFF_COLUMN)/column_module.$(name).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_COLUMN)/column_module.$(mode).sdc \
        $(HANDOFF_COLUMN)/column_module.budget.$(mode).ss_100C_1v60.sdc \
        $(HANDOFF_COLUMN)/column_module.budget.$(mode).ff_n40C_1v95.sdc) \
    $(addprefix $(HANDOFF_TOP)/castlegar_bpe_top,.gds .lef .v) \
    $(foreach name,$(corner_names),$(HANDOFF_TOP)/castlegar_bpe_top.$(name).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/castlegar_bpe_top.$(mode).sdc)

# Input pins of a LEF without a gate area; make fails if any is left.
bare_input_pins = awk '/^  PIN /{input=0; area=0} /DIRECTION INPUT ;/{input=1} /ANTENNAGATEAREA/{area=1} \
    /^  END /{if (input && !area) bare++} END{print bare + 0}' $(1)

.PHONY: handoff handoff-views handoff-budgets handoff-check budget-table

handoff: handoff-views handoff-budgets
	$(MAKE) --no-print-directory handoff-check

# VIEWS OF BOTH LEVELS
# The partition's Liberty views are the ones the top flow reads, written one
# corner to a session, and each is checked for its own corner's voltage and
# temperature. The top's GDS is the merged one, with the partitions and
# SRAMs, and its abstract is written from the routed database.
handoff-views: column-final column-abstract top-final
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_COLUMN) $(HANDOFF_TOP) $(HANDOFF_REPORTS)
	cp $(COLUMN_FINAL)/column_module.gds $(COLUMN_FINAL)/column_module.v $(HANDOFF_COLUMN)/
	awk -v area=$(HANDOFF_GATE_AREA) -f scripts/handoff/gate_area.awk $(COLUMN_ABSTRACT_DIR)/column_module.lef \
	    > $(HANDOFF_COLUMN)/column_module.lef
	test $$($(call bare_input_pins,$(HANDOFF_COLUMN)/column_module.lef)) -eq 0
	for corner in $(HANDOFF_CORNERS); do \
	    short=$${corner%%:*}; name=$${corner#*:}; \
	    temperature=$$(echo $$name | sed -E 's/^[a-z]+_n?0*([0-9]+)C_.*/\1/'); \
	    case $$name in *_n*C_*) temperature=-$$temperature;; esac; \
	    voltage=$$(echo $$name | sed -E 's/.*_([0-9])v([0-9]+)$$/\1.\2/'); \
	    lib=$(COLUMN_ABSTRACT_DIR)/column_module_$$short.lib; \
	    grep -Eq "nom_temperature : $$temperature(\.0+)? ?;" $$lib && grep -Eq "nom_voltage : $$voltage(0*)? ?;" $$lib \
	        || { echo "FAIL $$lib is not at $$name"; exit 1; }; \
	    cp $$lib $(HANDOFF_COLUMN)/column_module.$$name.lib; \
	    cp $(COLUMN_FINAL)/column_module.$$short.spef $(HANDOFF_COLUMN)/column_module.$$name.spef; \
	    cp $(TOP)/final/castlegar_bpe_top.$$short.spef $(HANDOFF_TOP)/castlegar_bpe_top.$$name.spef; \
	done
	for mode in $(HANDOFF_MODES); do \
	    cp constraints/column_module.$$mode.sdc $(HANDOFF_COLUMN)/; \
	    cp constraints/castlegar_bpe_top.$$mode.sdc $(HANDOFF_TOP)/; \
	done
	cp $(TOP)/final/castlegar_bpe_top.gds $(TOP)/final/castlegar_bpe_top.v $(HANDOFF_TOP)/
	ABSTRACT_DB=$(TOP_RESULTS)/6_final.odb ABSTRACT_LEF=$(HANDOFF_REPORTS)/castlegar_bpe_top.lef \
	    $(PNR_RUN) scripts/handoff/top_abstract.tcl > $(HANDOFF_REPORTS)/top_abstract.log 2>&1 \
	    || { tail -20 $(HANDOFF_REPORTS)/top_abstract.log; exit 1; }
	awk -v area=$(HANDOFF_GATE_AREA) -f scripts/handoff/gate_area.awk $(HANDOFF_REPORTS)/castlegar_bpe_top.lef \
	    > $(HANDOFF_TOP)/castlegar_bpe_top.lef
	test $$($(call bare_input_pins,$(HANDOFF_TOP)/castlegar_bpe_top.lef)) -eq 0

# PARTITION BUDGETS
# Written from the partition's constraints and the mean clock arrival of its
# routed tree, read back on the routed partition, and measured at each of
# the four copies in the flat design.
HANDOFF_BUDGET_MODES := $(foreach mode,$(HANDOFF_MODES),$(mode):constraints/column_module.$(mode).sdc:$(COLUMN)/timing.final.$(mode).log)
BUDGET_CORNERS := slow:ss_100C_1v60 fast:ff_n40C_1v95

handoff-budgets: handoff-views
	tclsh scripts/handoff/budgets.tcl $(COLUMN_ABSTRACT_DIR)/column_module.lef $(HANDOFF_REPORTS) $(HANDOFF_BUDGET_MODES)
	mv $(HANDOFF_REPORTS)/column_module.budget.*.sdc $(HANDOFF_COLUMN)/
	@status=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(BUDGET_CORNERS); do \
	    short=$${corner%%:*}; name=$${corner#*:}; \
	    BUDGET_MODE=$$mode BUDGET_CORNER=$$short BUDGET_LIB=$(LIB_DIR)/sky130_fd_sc_hd__$$name.lib \
	    BUDGET_DB=$(COLUMN_RESULTS)/6_final.odb BUDGET_SPEF=$(COLUMN_FINAL)/column_module.$$short.spef \
	    BUDGET_SDC=$(HANDOFF_COLUMN)/column_module.budget.$$mode.$$name.sdc \
	    $(PNR_RUN) scripts/handoff/budget_readback.tcl > $(HANDOFF_REPORTS)/readback.$$mode.$$short.log 2>&1 || status=1; \
	    grep -E '^(FIGURE|FAIL|PASS)' $(HANDOFF_REPORTS)/readback.$$mode.$$short.log || status=1; \
	done; done; exit $$status
	@status=0; \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,\
	    BUDGET_LIST=$(HANDOFF_REPORTS)/column_module.budget.$(mode).txt \
	    $(call flat_session,scripts/handoff/budget_placements.tcl,$(mode),$(corner),$(HANDOFF_REPORTS)/placements.$(mode).$(corner).log) \
	        || status=1; \
	    grep -E '^(BUDGET|FAIL|PASS)' $(HANDOFF_REPORTS)/placements.$(mode).$(corner).log || status=1;)) \
	exit $$status

# VIEW CHECK
# Every view must exist and hold data; the list of hashes goes with them.
handoff-check:
	@missing=0; \
	for view in $(HANDOFF_VIEWS); do \
	    [ -s $$view ] || { echo "FAIL hand-off view missing or empty: $$view"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || exit 1
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_VIEWS)) > views.sha256
	@echo "hand-off: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF)"

# BUDGET TABLE
# Rewrites the generated table between its two marker comments in the
# integration notes from the last hand-off run.
budget-table: $(HANDOFF_REPORTS)/budgets.rst
	grep -q '^\.\. budget table begin' doc/integration.rst && grep -q '^\.\. budget table end' doc/integration.rst
	awk -v table=$< '/^\.\. budget table end/ {skip = 0} !skip {print} \
	    /^\.\. budget table begin/ {print ""; while ((getline line < table) > 0) print line; print ""; skip = 1}' \
	    doc/integration.rst > $(HANDOFF_REPORTS)/integration.rst
	mv $(HANDOFF_REPORTS)/integration.rst doc/integration.rst
