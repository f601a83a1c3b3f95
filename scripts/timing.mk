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

# FLAT_SKIP_SPEF leaves out the SPEF of the partition copies that it names,
# which the flat timing's annotation check must then fail.
FLAT_SKIP_SPEF ?=

# $(call flat_session,SCRIPT,MODE,CORNER,LOG)
flat_session = FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_LIBS="$(FLAT_LIBS_$(3))" FLAT_SDC=$(FLAT_SDC_$(2)) \
    FLAT_SKIP_SPEF="$(FLAT_SKIP_SPEF)" \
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
	    grep -E '^(FIGURE|FAIL|PASS|NOTE|SPARES|UNANNOTATED|Error)' $(FLAT_RUN)/$(2).$(mode).$(corner).log || status=1;)) \
	echo "$(2): $$(( $$(date +%s) - start )) s for $(words $(FLAT_MODES)) modes and $(words $(FLAT_CORNERS)) corners"; \
	sha256sum --quiet -c $(FLAT_RUN)/inputs.$(2).sha256 || { echo "FAIL $(2): inputs changed during the run"; status=1; }; \
	exit $$status
endef

.PHONY: flat-timing clock-tree reset-response bus-table flat-estimate

flat-timing: $(FLAT_INPUTS)
	$(call flat_sessions,scripts/flat_timing.tcl,timing)

# CLOCK INSERTION AND SKEW
clock-tree: $(FLAT_INPUTS)
	$(call flat_sessions,scripts/clock_tree.tcl,clock)

# RESET TO APB RESPONSE
# The delay from the assertion of IO_core_rst_n to the fall of IO_apb_pready
# during a CTRL write (interface notes, Times after reset).
reset-response: FLAT_MODES = func
reset-response: $(FLAT_INPUTS)
	$(call flat_sessions,scripts/reset_response.tcl,reset_response)

# BUS TABLE
# Generated from the RTL, the partition's netlist, the top's routed DEF and
# the flat timing logs of FLAT_RUN.
BUS_TABLE_DEF ?= $(BUILD)/castlegar_bpe_top/final/castlegar_bpe_top.def

BUS_TABLE_RTL ?= rtl
BUS_TABLE_OUTPUT ?= doc/bus_table.rst

bus-table:
	python3 scripts/bus_table.py --rtl $(BUS_TABLE_RTL) --column-netlist $(FLAT_COLUMN_NETLIST) \
	    --def $(BUS_TABLE_DEF) --timing $(FLAT_RUN) --output $(BUS_TABLE_OUTPUT)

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

# TIMING EXCEPTIONS
# Each level and mode at the slow corner, on its routed layout. Every path
# exception is probed alone, and one that covers a path between registers of
# one clock fails the target. The layout sessions read the constraints that
# each level's flow reads, with the scan controls left free.
EXCEPTIONS_RUN ?= $(BUILD)/exceptions
EXCEPTIONS_SESSIONS ?= column_module.func column_module.shift column_module.layout \
    castlegar_bpe_top.func castlegar_bpe_top.shift castlegar_bpe_top.layout
EXCEPTIONS_DB_column_module ?= $(BUILD)/column_module/orfs/results/sky130hd/column_module/base/6_final.odb
EXCEPTIONS_DB_castlegar_bpe_top ?= $(BUILD)/castlegar_bpe_top/orfs/results/sky130hd/castlegar_bpe_top/base/6_final.odb
EXCEPTIONS_SPEF_column_module ?= $(BUILD)/column_module/final/column_module.slow.spef
EXCEPTIONS_SPEF_castlegar_bpe_top ?= $(BUILD)/castlegar_bpe_top/final/castlegar_bpe_top.slow.spef
EXCEPTIONS_LIBS_column_module := $(SLOW_LIB)
EXCEPTIONS_LIBS_castlegar_bpe_top := $(SLOW_LIB) \
    $(BUILD)/castlegar_bpe_top/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    $(BUILD)/column_module/abstract/column_module_slow.lib
EXCEPTIONS_SDC_column_module.func ?= constraints/column_module.func.sdc
EXCEPTIONS_SDC_column_module.shift ?= constraints/column_module.shift.sdc
EXCEPTIONS_SDC_column_module.layout ?= $(COLUMN_FLOW_SDC)
EXCEPTIONS_SDC_castlegar_bpe_top.func ?= constraints/castlegar_bpe_top.func.sdc
EXCEPTIONS_SDC_castlegar_bpe_top.shift ?= constraints/castlegar_bpe_top.shift.sdc
EXCEPTIONS_SDC_castlegar_bpe_top.layout ?= $(TOP_FLOW_SDC)

# $(call exceptions_session,LEVEL.MODE)
exceptions_level = $(word 1,$(subst ., ,$(1)))
exceptions_session = EXCEPTIONS_MODE=$(1) EXCEPTIONS_SDC="$(EXCEPTIONS_SDC_$(1))" \
    EXCEPTIONS_LIBS="$(EXCEPTIONS_LIBS_$(call exceptions_level,$(1)))" \
    EXCEPTIONS_DB=$(EXCEPTIONS_DB_$(call exceptions_level,$(1))) \
    EXCEPTIONS_SPEF=$(EXCEPTIONS_SPEF_$(call exceptions_level,$(1))) \
    $(PNR_RUN) scripts/exceptions.tcl > $(EXCEPTIONS_RUN)/$(1).log 2>&1

.PHONY: exceptions
exceptions: $(TOP_FLOW_SDC)
	@mkdir -p $(EXCEPTIONS_RUN)
	@status=0; \
	$(foreach session,$(EXCEPTIONS_SESSIONS),\
	    $(call exceptions_session,$(session)) || status=1; \
	    grep -E '^(EXCEPTION|CONSTANT|FIGURE|FAIL|PASS|NOTE|Error)' $(EXCEPTIONS_RUN)/$(session).log || status=1;) \
	exit $$status

# POWER ESTIMATE
# Typical corner, estimated wires and the workload's activity, on a saved
# stage of each level (POWER_STAGE: 3_place, 4_cts or 5_1_grt). The activity
# is the level's last sign-off run's, or a trace (.vcd) of the workload run
# on the very netlist of that stage, read at the bench's instance of the
# level (POWER_SCOPE). The partition runs first, and the top counts each copy
# at the partition's estimate. Figures are estimates until sign-off.
POWER_STAGE ?= 4_cts
POWER_RUN ?= $(BUILD)/power/$(POWER_STAGE)
POWER_LEVELS ?= column_module castlegar_bpe_top
TYP_LIB := $(LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
POWER_DB_column_module ?= $(BUILD)/column_module/orfs/results/sky130hd/column_module/base/$(POWER_STAGE).odb
POWER_DB_castlegar_bpe_top ?= $(BUILD)/castlegar_bpe_top/orfs/results/sky130hd/castlegar_bpe_top/base/$(POWER_STAGE).odb
POWER_ACTIVITY_column_module ?= $(BUILD)/signoff/column_module/activity/activity.tcl
POWER_ACTIVITY_castlegar_bpe_top ?= $(BUILD)/signoff/castlegar_bpe_top/activity/activity.tcl
POWER_LIBS_column_module ?= $(TYP_LIB)
POWER_LIBS_castlegar_bpe_top ?= $(TYP_LIB) \
    $(BUILD)/castlegar_bpe_top/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    $(BUILD)/column_module/abstract/column_module_typ.lib
POWER_SDC_column_module := constraints/column_module.func.sdc
POWER_SDC_castlegar_bpe_top := constraints/castlegar_bpe_top.func.sdc
POWER_PARASITICS ?= $(if $(filter 5_%,$(POWER_STAGE)),global_routing,placement)

# all: the stage comes from the very netlist that sign-off simulated. rtl: a
# new netlist, where only names from the RTL are trusted.
POWER_MATCH ?= rtl

# Sign-off adds each SRAM's allowance from the top's limits to its Liberty power.
POWER_SRAM_MW := $(shell sed -n 's/^macro_mw\.\([a-z0-9_]*\) *= *\([0-9.]*\).*/\1 \2/p' signoff/castlegar_bpe_top.limits.toml)
POWER_COLUMN_MW ?= $$(sed -n 's/^FIGURE .* power estimate \([0-9.]*\) mW.*/\1/p' $(POWER_RUN)/column_module.log)
POWER_MACRO_MW_column_module :=
POWER_MACRO_MW_castlegar_bpe_top = column_module $(POWER_COLUMN_MW) $(POWER_SRAM_MW)

.PHONY: power-estimate
power-estimate:
	@mkdir -p $(POWER_RUN)
	@test -n "$(POWER_SRAM_MW)" || { echo "FAIL power: no macro_mw in signoff/castlegar_bpe_top.limits.toml"; exit 1; }
	@for level in $(POWER_LEVELS); do \
	    case $$level in \
	    column_module) db=$(POWER_DB_column_module); libs="$(POWER_LIBS_column_module)"; \
	        sdc=$(POWER_SDC_column_module); activity=$(POWER_ACTIVITY_column_module); macros="$(POWER_MACRO_MW_column_module)"; \
	        scope=$(POWER_SCOPE_column_module);; \
	    castlegar_bpe_top) db=$(POWER_DB_castlegar_bpe_top); libs="$(POWER_LIBS_castlegar_bpe_top)"; \
	        sdc=$(POWER_SDC_castlegar_bpe_top); activity=$(POWER_ACTIVITY_castlegar_bpe_top); macros="$(POWER_MACRO_MW_castlegar_bpe_top)"; \
	        scope=$(POWER_SCOPE_castlegar_bpe_top);; \
	    esac; \
	    mkdir -p $(POWER_RUN)/$$level; \
	    POWER_DB=$$db POWER_LIBS="$$libs" POWER_SDC=$$sdc POWER_ACTIVITY=$$activity POWER_SCOPE=$$scope POWER_MACRO_MW="$$macros" \
	    POWER_PARASITICS=$(POWER_PARASITICS) POWER_MATCH=$(POWER_MATCH) POWER_DIR=$(POWER_RUN)/$$level PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	    $(PNR_RUN) scripts/power_estimate.tcl > $(POWER_RUN)/$$level.log 2>&1 \
	        || { tail -20 $(POWER_RUN)/$$level.log; exit 1; }; \
	    grep -E '^(NOTE|FIGURE|CELLS)' $(POWER_RUN)/$$level.log; \
	done
