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

.PHONY: handoff handoff-views handoff-budgets handoff-sdc resolved-sdc resolved-sdc-check \
    handoff-check budget-table

handoff: handoff-views handoff-budgets handoff-sdc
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
	    grep -E '^(BUDGET|FAIL|PASS|SPARES)' $(HANDOFF_REPORTS)/placements.$(mode).$(corner).log || status=1;)) \
	exit $$status

# RESOLVED SDC
# The constraints source the sign-off command's clock-arrival helper, which
# chip integration does not have, so each level and mode is read on its
# routed database and written out with every port budget and collection
# resolved. The check times each SDC against its own constraints twice. In
# the router every number is written to 1 fs, so 1 ps is allowed. In the
# plain timing session on the hand-off netlist the helper picks its own
# reference register for the port budgets from that tool's clock arrivals,
# often a neighbour of the router's at the same mean. That session reports
# how far apart the two registers' arrivals lie, and 2 ps beyond that gap
# is allowed there (the gap was 3.3 ps in r4 and 4.6 ps in r3).
STA_EXE ?= sta
SDC_LEVELS ?= column_module castlegar_bpe_top
SDC_MODES ?= $(HANDOFF_MODES)
SDC_DB_column_module ?= $(COLUMN_RESULTS)/6_final.odb
SDC_DB_castlegar_bpe_top ?= $(TOP_RESULTS)/6_final.odb
SDC_CONSTRAINTS_column_module ?= constraints/column_module.MODE.sdc
SDC_CONSTRAINTS_castlegar_bpe_top ?= constraints/castlegar_bpe_top.MODE.sdc
SDC_NETLIST_column_module ?= $(COLUMN_FINAL)/column_module.v
SDC_NETLIST_castlegar_bpe_top ?= $(TOP)/final/castlegar_bpe_top.v
SDC_SPEF_column_module ?= $(COLUMN_FINAL)/column_module.CORNER.spef
SDC_SPEF_castlegar_bpe_top ?= $(TOP)/final/castlegar_bpe_top.CORNER.spef
SDC_OUT_column_module ?= $(HANDOFF_COLUMN)
SDC_OUT_castlegar_bpe_top ?= $(HANDOFF_TOP)
SDC_REPORTS ?= $(HANDOFF_REPORTS)
SDC_LIBS_column_module_slow := $(SLOW_LIB)
SDC_LIBS_column_module_fast := $(FAST_LIB)
SDC_LIBS_castlegar_bpe_top_slow := $(SLOW_LIB) $(FLAT_SRAM_LIB) $(COLUMN_ABSTRACT_DIR)/column_module_slow.lib
SDC_LIBS_castlegar_bpe_top_fast := $(FAST_LIB) $(FLAT_SRAM_LIB) $(COLUMN_ABSTRACT_DIR)/column_module_fast.lib

# The helper that the constraints source for their port budgets.
SDC_HELPER ?= /opt/signoff/sdc.tcl

# $(call sdc_session,LEVEL,MODE,KIND,SDC,RUNNER,LOG)
sdc_session = SDC_MODE=$(2) SDC_KIND=$(3) SDC_FILE=$(4) SDC_TOP=$(1) SDC_HELPER=$(SDC_HELPER) \
    SDC_LIBS_slow="$(SDC_LIBS_$(1)_slow)" SDC_LIBS_fast="$(SDC_LIBS_$(1)_fast)" SDC_SPEF=$(SDC_SPEF_$(1)) \
    $(5) scripts/handoff/sdc_timing.tcl > $(6) 2>&1

STA_RUN = $(STA_EXE) -exit -no_init -no_splash -threads $(FLOW_THREADS)
sdc_original = $(subst MODE,$(2),$(SDC_CONSTRAINTS_$(1)))
sdc_resolved = $(SDC_OUT_$(1))/$(1).$(2).sdc
sdc_log = $(SDC_REPORTS)/sdc.$(1).$(2)

# $(call check_sdc,LEVEL,MODE)
define check_sdc
	log=$(call sdc_log,$(1),$(2)); original=$(call sdc_original,$(1),$(2)); resolved=$(call sdc_resolved,$(1),$(2)); \
	SDC_DB=$(SDC_DB_$(1)) $(call sdc_session,$(1),$(2),original,$$original,$(PNR_RUN),$$log.routed.original.log) || status=1; \
	SDC_DB=$(SDC_DB_$(1)) $(call sdc_session,$(1),$(2),resolved,$$resolved,$(PNR_RUN),$$log.routed.resolved.log) || status=1; \
	SDC_NETLIST=$(SDC_NETLIST_$(1)) $(call sdc_session,$(1),$(2),original,$$original,$(STA_RUN),$$log.plain.original.log) || status=1; \
	SDC_NETLIST=$(SDC_NETLIST_$(1)) $(call sdc_session,$(1),$(2),resolved,$$resolved,$(STA_RUN),$$log.plain.resolved.log) || status=1; \
	grep -h '^FAIL' $$log.*.log; \
	tclsh scripts/handoff/sdc_compare.tcl 0.001 $$log.routed.original.log $$log.routed.resolved.log || status=1; \
	tclsh scripts/handoff/sdc_compare.tcl 0.002 $$log.plain.original.log $$log.plain.resolved.log reference || status=1;
endef

resolved-sdc:
	@mkdir -p $(SDC_REPORTS) $(foreach level,$(SDC_LEVELS),$(SDC_OUT_$(level)))
	@status=0; \
	$(foreach level,$(SDC_LEVELS),$(foreach mode,$(SDC_MODES),\
	    SDC_DB=$(SDC_DB_$(level)) SDC_OUT=$(call sdc_resolved,$(level),$(mode)) \
	    $(call sdc_session,$(level),$(mode),original,$(call sdc_original,$(level),$(mode)),$(PNR_RUN),$(call sdc_log,$(level),$(mode)).write.log) \
	        || { status=1; tail -5 $(call sdc_log,$(level),$(mode)).write.log; };)) \
	exit $$status

resolved-sdc-check:
	@mkdir -p $(SDC_REPORTS)
	@status=0; \
	$(foreach level,$(SDC_LEVELS),$(foreach mode,$(SDC_MODES),$(call check_sdc,$(level),$(mode)))) \
	exit $$status

handoff-sdc: handoff-views
	$(MAKE) --no-print-directory resolved-sdc
	$(MAKE) --no-print-directory resolved-sdc-check

# VIEW CHECK
# Every view must exist and hold data, and every top pin must stand on its
# release 1.1 shape. The list of hashes goes with them.
handoff-check:
	@missing=0; \
	for view in $(HANDOFF_VIEWS); do \
	    [ -s $$view ] || { echo "FAIL hand-off view missing or empty: $$view"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || exit 1
	tclsh scripts/handoff/pin_check.tcl flow/top/pin_table.tcl $(HANDOFF_TOP)/castlegar_bpe_top.lef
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
