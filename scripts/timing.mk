# FLAT TIMING
# Before the levels are routed, FLAT_SOURCE=estimate times the netlists and
# estimated parasitics written from their latest saved stages.
FLAT := $(BUILD)/flat
FLAT_SOURCE ?= final
FLAT_RUN ?= $(FLAT)/$(FLAT_SOURCE)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
FLAT_LIBS_slow := $(SLOW_LIB) $(FLAT_SRAM_LIB)
FLAT_LIBS_fast := $(FAST_LIB) $(FLAT_SRAM_LIB)
FLAT_SDC_func ?= constraints/castlegar_bpe_top.func.sdc
FLAT_SDC_shift ?= constraints/castlegar_bpe_top.shift.sdc

# A SPEF name holds CORNER where the corner's name goes.
ifeq ($(FLAT_SOURCE),estimate)
FLAT_TOP_NETLIST ?= $(FLAT)/estimate/castlegar_bpe_top.v
FLAT_COLUMN_NETLIST ?= $(FLAT)/estimate/column_module.v
FLAT_TOP_SPEF ?= $(FLAT)/estimate/castlegar_bpe_top.spef
FLAT_COLUMN_SPEF ?= $(FLAT)/estimate/column_module.spef
else
FLAT_TOP_NETLIST ?= $(BUILD)/castlegar_bpe_top/final/castlegar_bpe_top.v
FLAT_COLUMN_NETLIST ?= $(BUILD)/column_module/final/column_module.v
FLAT_TOP_SPEF ?= $(BUILD)/castlegar_bpe_top/final/castlegar_bpe_top.CORNER.spef
FLAT_COLUMN_SPEF ?= $(BUILD)/column_module/final/column_module.CORNER.spef
endif
FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_COLUMN_NETLIST) \
    $(foreach corner,$(FLAT_CORNERS),$(subst CORNER,$(corner),$(FLAT_TOP_SPEF) $(FLAT_COLUMN_SPEF)))

# $(call flat_session,SCRIPT,MODE,CORNER,LOG)
flat_session = FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_LIBS="$(FLAT_LIBS_$(3))" FLAT_SDC=$(FLAT_SDC_$(2)) \
    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_COLUMN_NETLIST=$(FLAT_COLUMN_NETLIST) \
    FLAT_TOP_SPEF=$(subst CORNER,$(3),$(FLAT_TOP_SPEF)) FLAT_COLUMN_SPEF=$(subst CORNER,$(3),$(FLAT_COLUMN_SPEF)) \
    $(PNR_RUN) $(1) > $(4) 2>&1

# $(call flat_sessions,SCRIPT,NAME)
# Every session runs, and make fails afterwards if any of them failed. The
# inputs are hashed first, so that a level rewritten during the run fails it
# and the bus table can tell which run it reads.
define flat_sessions
	@mkdir -p $(FLAT_RUN)
	sha256sum $(FLAT_INPUTS) $(wildcard $(BUS_TABLE_DEF)) > $(FLAT_RUN)/inputs.$(2).sha256
	@status=0; start=$$(date +%s); \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	    $(call flat_session,$(1),$(mode),$(corner),$(FLAT_RUN)/$(2).$(mode).$(corner).log) || status=1; \
	    grep -E '^(FIGURE|FAIL|PASS|NOTE|Error)' $(FLAT_RUN)/$(2).$(mode).$(corner).log || status=1;)) \
	echo "$(2): $$(( $$(date +%s) - start )) s for $(words $(FLAT_MODES)) modes and $(words $(FLAT_CORNERS)) corners"; \
	sha256sum --quiet -c $(FLAT_RUN)/inputs.$(2).sha256 || { echo "FAIL $(2): inputs changed during the run"; status=1; }; \
	exit $$status
endef

.PHONY: flat-timing clock-tree bus-table flat-estimate

flat-timing: $(FLAT_INPUTS)
	$(call flat_sessions,scripts/flat_timing.tcl,timing)

# CLOCK INSERTION AND SKEW
clock-tree: $(FLAT_INPUTS)
	$(call flat_sessions,scripts/clock_tree.tcl,clock)

# BUS TABLE
# Generated from the RTL, the partition's netlist, the top's routed DEF and
# the flat timing logs of FLAT_RUN.
BUS_TABLE_DEF ?= $(BUILD)/castlegar_bpe_top/final/castlegar_bpe_top.def

bus-table:
	python3 scripts/bus_table.py --rtl rtl --column-netlist $(FLAT_COLUMN_NETLIST) \
	    --def $(BUS_TABLE_DEF) --timing $(FLAT_RUN) --output doc/bus_table.rst

# ESTIMATED INPUTS
# Netlists and parasitics estimated from the latest saved stage of each level.
flat_stages = $(addprefix $(BUILD)/$(1)/orfs/results/sky130hd/$(1)/base/,3_place.odb 4_cts.odb 5_1_grt.odb)
ESTIMATE_TOP_DB ?= $(lastword $(wildcard $(call flat_stages,castlegar_bpe_top)))
ESTIMATE_COLUMN_DB ?= $(lastword $(wildcard $(call flat_stages,column_module)))
ESTIMATE_TOP_LIBS := $(SLOW_LIB) $(FLAT_SRAM_LIB) $(BUILD)/column_module/abstract/column_module_slow.lib

flat-estimate: $(FLAT)/estimate/castlegar_bpe_top.spef $(FLAT)/estimate/column_module.spef

$(FLAT)/estimate/castlegar_bpe_top.v: $(FLAT)/estimate/castlegar_bpe_top.spef
$(FLAT)/estimate/castlegar_bpe_top.spef: $(ESTIMATE_TOP_DB)
	@mkdir -p $(dir $@)
	ESTIMATE_LIBS="$(ESTIMATE_TOP_LIBS)" ESTIMATE_DB=$< ESTIMATE_SPEF=$@ ESTIMATE_NETLIST=$(@:.spef=.v) \
	    $(PNR_RUN) scripts/flat_estimate.tcl > $(@:.spef=.log) 2>&1 || (tail -20 $(@:.spef=.log); exit 1)

$(FLAT)/estimate/column_module.v: $(FLAT)/estimate/column_module.spef
$(FLAT)/estimate/column_module.spef: $(ESTIMATE_COLUMN_DB)
	@mkdir -p $(dir $@)
	ESTIMATE_LIBS="$(SLOW_LIB)" ESTIMATE_DB=$< ESTIMATE_SPEF=$@ ESTIMATE_NETLIST=$(@:.spef=.v) \
	    $(PNR_RUN) scripts/flat_estimate.tcl > $(@:.spef=.log) 2>&1 || (tail -20 $(@:.spef=.log); exit 1)
