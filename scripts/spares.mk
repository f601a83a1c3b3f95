# SPARE CELLS
# The spare clusters of each routed level and the clock leaves within reach of
# each, written to doc/ as the generated tables that the integration notes
# include. The target reads the layouts as they stand and builds nothing, so a
# missing database or parasitics file fails it.
SPARE_REACH := 100
SPARE_COLUMN_DB ?= $(COLUMN_RESULTS)/6_final.odb
SPARE_COLUMN_SPEF ?= $(COLUMN_FINAL)/column_module.slow.spef
SPARE_TOP_LIBS ?= $(SLOW_LIB) $(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    $(COLUMN_ABSTRACT)/column_module_slow.lib

# The top's table is read from its own routed layout. SPARE_TOP_LAYOUT=changed
# reads the changed top of a metal-only change instead, with its change list,
# and takes ECO_START_DEF and ECO_CHANGES as the change's targets do.
SPARE_TOP_LAYOUT ?= routed
ifeq ($(SPARE_TOP_LAYOUT),routed)
SPARE_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
SPARE_TOP_SPEF ?= $(TOP)/final/castlegar_bpe_top.slow.spef
SPARE_TOP_CHANGES ?=
else ifeq ($(SPARE_TOP_LAYOUT),changed)
ifeq ($(strip $(ECO_CHANGES)),)
$(error SPARE_TOP_LAYOUT=changed needs ECO_CHANGES, the change list of the changed top)
endif
SPARE_TOP_DB ?= $(ECO_RESULTS)/6_final.odb
SPARE_TOP_SPEF ?= $(ECO)/final/castlegar_bpe_top.slow.spef
SPARE_TOP_CHANGES ?= $(ECO_CHANGES)
else
$(error SPARE_TOP_LAYOUT is '$(SPARE_TOP_LAYOUT)', not routed or changed)
endif
SPARE_TOP_SDC ?= $(TOP_SDC)

# $(call spare_report,LEVEL,DATABASE,PARASITICS,LIBERTY,CLOCKS,SDC,CHANGES,PLAN)
define spare_report
	@output=$$(SPARE_LEVEL=$(1) SPARE_DB=$(2) SPARE_SPEF=$(3) SPARE_LIBS="$(strip $(4))" \
	    SPARE_SDC=$(6) SPARE_CLOCKS="$(5)" SPARE_CHANGES="$(strip $(7))" SPARE_PLAN=$(8) SPARE_REACH=$(SPARE_REACH) \
	    SPARE_OUT=doc/spares_$(1).rst $(PNR_RUN) scripts/spare_report.tcl 2>&1); \
	status=$$?; \
	if [ $$status -ne 0 ] || ! echo "$$output" | grep -q '^PASS'; then \
	    echo "$$output" | grep '^ERROR' | head -40; echo "$$output" | grep -v '^ERROR' | tail -10; \
	    echo "spare report $(1): FAIL (exit $$status)"; exit 1; \
	fi; \
	echo "$$output" | grep -E '^(clock|PASS)'
endef

.PHONY: spare-report spare-report-column spare-report-top

spare-report: spare-report-column spare-report-top

spare-report-column:
	$(call spare_report,column_module,$(SPARE_COLUMN_DB),$(SPARE_COLUMN_SPEF),$(SLOW_LIB),core_clk,$(COLUMN_SDC),,flow/column/spare_plan.tcl)

spare-report-top:
	$(call spare_report,castlegar_bpe_top,$(SPARE_TOP_DB),$(SPARE_TOP_SPEF),$(SPARE_TOP_LIBS),core_clk apb_clk,$(SPARE_TOP_SDC),$(SPARE_TOP_CHANGES),flow/top/spare_plan.tcl)

# PICTURES OF THE SPARES
# Each level's placed DEF with its spares and macros alone.
.PHONY: spare-pictures
spare-pictures:
	PICTURE_LEFS= PICTURE_DEF=$(COLUMN_RESULTS)/3_place.def PICTURE_PNG=$(COLUMN)/column_module_spares.png \
	PICTURE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(FLOW_THREADS) \
	    flow/common/spare_picture.tcl > $(COLUMN)/spare_picture.log 2>&1 || (tail -20 $(COLUMN)/spare_picture.log; exit 1)
	PICTURE_LEFS="$(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(COLUMN_ABSTRACT)/column_module.lef" \
	PICTURE_DEF=$(TOP)/placed.def PICTURE_PNG=$(TOP)/castlegar_bpe_top_spares.png PICTURE_RESOLUTION=2.0 \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(FLOW_THREADS) \
	    flow/common/spare_picture.tcl > $(TOP)/spare_picture.log 2>&1 || (tail -20 $(TOP)/spare_picture.log; exit 1)
	@ls -l $(COLUMN)/column_module_spares.png $(TOP)/castlegar_bpe_top_spares.png
