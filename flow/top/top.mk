# TOP LEVEL
TOP := $(BUILD)/castlegar_bpe_top
TOP_RTL ?= rtl/castlegar_bpe_top.sv $(sort $(filter-out rtl/column_% rtl/castlegar_bpe_top.sv,$(wildcard rtl/*.sv)))
TOP_SDC := constraints/castlegar_bpe_top.func.sdc
TOP_NETLIST := $(TOP)/synth/castlegar_bpe_top.v
TOP_RESULTS := $(TOP)/orfs/results/sky130hd/castlegar_bpe_top/base
TOP_CONFIG := flow/top/config.mk
TOP_VIEWS := $(TOP)/views
COLUMN_ABSTRACT ?= $(BUILD)/column_module/abstract
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TOP_FLOW_SDC := $(TOP)/castlegar_bpe_top.flow.sdc
COLUMN_GDS ?= $(BUILD)/column_module/final/column_module.gds
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(abspath $(TOP))/orfs \
    TOP_VIEWS=$(abspath $(TOP_VIEWS)) COLUMN_ABSTRACT=$(abspath $(COLUMN_ABSTRACT)) \
    TOP_FLOW_SDC=$(abspath $(TOP_FLOW_SDC)) COLUMN_GDS=$(abspath $(COLUMN_GDS)) \
    CTS_ARGS="$(TOP_CTS_ARGS)" OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS)
TOP_ENV = TOP_DIR=$(TOP) TOP_RESULTS=$(TOP_RESULTS) TOP_VIEWS=$(TOP_VIEWS) COLUMN_ABSTRACT=$(COLUMN_ABSTRACT)

include tools/top_layout.mk

.PHONY: top-views top-synth top-floorplan top-place top-timing top-congestion top-check top-picture top-early

# SRAM VIEWS
# The Liberty copy drops the 0.04 ns slew limit of the address and mask pins,
# which stops repair at the slow corner; the SDC sets the limit there. The LEF
# copy gives every input pin a gate area, so that antenna repair sees them.
top-views: $(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

$(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib: $(SRAM_VIEWS)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0\.04 *;/d' $< > $@
	! grep -q 'max_transition *: *0\.04' $@

$(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef: $(SRAM_VIEWS)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
	@mkdir -p $(dir $@)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@
	test $$(grep -c 'ANTENNAGATEAREA' $@) -eq $$(grep -c 'DIRECTION INPUT' $<)

# SYNTHESIS
# The partition and the SRAMs are cells of their Liberty views here.
top-synth: $(TOP_NETLIST)

$(TOP)/synth/inputs.sha256: top-views $(COLUMN_ABSTRACT)/column_module_slow.lib $(COLUMN_ABSTRACT)/column_module.lef FORCE
	$(call content_stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(COLUMN_ABSTRACT)/column_module_slow.lib)

$(TOP_NETLIST): private export SYNTH_MACRO_LIBS = $(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    $(COLUMN_ABSTRACT)/column_module_slow.lib
$(TOP_NETLIST): $(TOP)/synth/inputs.sha256
	$(call synthesize,castlegar_bpe_top,$@,$(TOP)/synth/stages,$(TOP_SDC),$(TOP_RTL))

# LAYOUT CONSTRAINTS
# The layout reads the functional constraints with IO_scan_en and IO_scan_mode
# left free, so that shift paths get hold repair and the scan enable is
# buffered like any other net. Sign-off holds both by case analysis per mode.
$(TOP_FLOW_SDC): $(TOP_SDC)
	@mkdir -p $(dir $@)
	test $$(grep -c '^set_case_analysis' $<) -eq 2
	sed '/^set_case_analysis/d' $< > $@
	! grep -q 'set_case_analysis' $@

# FLOORPLAN
# Die, SRAM rows, partitions, channel blockages, the wrap register file's
# region, scan swap, taps and power grid.
top-floorplan: $(TOP)/floorplan.done

$(TOP)/floorplan.sha256: $(TOP_NETLIST) $(TOP_FLOW_SDC) FORCE
	$(call content_stamp,$@,$(TOP_NETLIST) $(TOP_FLOW_SDC) $(TOP_CONFIG) $(COLUMN_ABSTRACT)/column_module.lef \
	    flow/top/outline.tcl flow/top/macro_place.tcl flow/top/tapcell.tcl flow/top/pdn.tcl \
	    flow/common/scan_swap.tcl)

$(TOP)/floorplan.done: $(TOP)/floorplan.sha256
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_FLOW_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan
	touch $@

# PLACEMENT
# Global placement, pins, scan stitch, repair and detailed placement; the DEF
# is what the open tools and the early sign-off read.
top-place: $(TOP)/place.done

$(TOP)/place.sha256: $(TOP)/floorplan.done FORCE
	$(call content_stamp,$@,$(TOP)/floorplan.sha256 flow/top/pins.tcl flow/top/pin_table.tcl flow/top/release_regions.tcl \
	    flow/top/post_global_place.tcl flow/top/scan_stitch.tcl flow/top/reset_branch.tcl flow/top/column_outputs.tcl flow/top/clock_port.tcl flow/common/tie_padding.tcl \
	    flow/common/spares.tcl flow/common/spare_hold.tcl flow/top/spares.tcl flow/top/spare_plan.tcl flow/top/post_detail_place.tcl \
	    flow/top/port_repeaters.tcl flow/top/port_layers.tcl flow/top/reset_tree.tcl flow/top/bus_plan.tcl tools/net_layers.tcl)

$(TOP)/place.done: $(TOP)/place.sha256
	$(TOP_FLOW) do-place
	$(call spare_check,flow/top/spare_plan.tcl,$(TOP_RESULTS)/3_place.odb,$(TOP)/spares.place.log)
	tclsh flow/top/scan_chains.tcl $(TOP_RESULTS)/scan_order.txt $(COLUMN_RESULTS)/scan_chains.txt \
	    $(TOP)/scan_chains.txt $(TOP)/scan_order.txt
	$(TOP_ENV) $(PNR_RUN) flow/top/write_def.tcl > $(TOP)/write_def.log 2>&1 || (tail -20 $(TOP)/write_def.log; exit 1)
	touch $@

top-timing: $(TOP)/place.done
	$(TOP_ENV) TOP_SDC=$(TOP_SDC) $(PNR_RUN) flow/top/timing.tcl > $(TOP)/timing.log 2>&1 || (tail -20 $(TOP)/timing.log; exit 1)
	@grep -E '^(group|worst|total)' $(TOP)/timing.log

# SPINES AND CONGESTION
# Nets across each cut between partitions against the spine's tracks, and a
# trial global route of the placed design.
top-congestion: $(TOP)/place.done
	$(TOP_ENV) SRAM_LEF=$(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef COLUMN_LEF=$(COLUMN_ABSTRACT)/column_module.lef \
	    $(PNR_RUN) flow/top/cuts.tcl > $(TOP)/cuts.log 2>&1 || (tail -20 $(TOP)/cuts.log; exit 1)
	$(TOP_ENV) $(PNR_RUN) flow/top/congestion.tcl > $(TOP)/congestion.log 2>&1 || (tail -20 $(TOP)/congestion.log; exit 1)
	@grep -E '^cut' $(TOP)/cuts.log
	@grep -E 'GRT-9010|GRT-9011|^Total' $(TOP)/congestion.log

# FLOORPLAN CHECK
# Holds the placed top and the flow settings to the floorplan and scan rules.
TOP_CHECK_DB ?= $(TOP_RESULTS)/3_place.odb
TOP_CHECK_LOG ?= $(TOP)/check.log

top-check: $(TOP)/place.done
	$(TOP_ENV) CHECK_DB=$(TOP_CHECK_DB) \
	    SRAM_LEF=$(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef COLUMN_LEF=$(COLUMN_ABSTRACT)/column_module.lef \
	    MAX_ROUTING_LAYER=$$(sed -n 's/^export MAX_ROUTING_LAYER = //p' $(TOP_CONFIG)) \
	    PLACE_DENSITY=$$(sed -n 's/^export PLACE_DENSITY = //p' $(TOP_CONFIG)) \
	    $(PNR_RUN) flow/top/check.tcl > $(TOP_CHECK_LOG) 2>&1; \
	    status=$$?; grep -E '^(FAIL|ERROR|SPARES)|^PASS all' $(TOP_CHECK_LOG); exit $$status

# PICTURE
top-picture: $(TOP)/place.done
	PICTURE_LEFS="$(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(COLUMN_ABSTRACT)/column_module.lef" \
	PICTURE_DEF=$(TOP)/placed.def PICTURE_PNG=$(TOP)/castlegar_bpe_top_placed.png PICTURE_RESOLUTION=2.0 \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(FLOW_THREADS) \
	    flow/common/picture.tcl > $(TOP)/picture.log 2>&1 || (tail -20 $(TOP)/picture.log; exit 1)
	@ls -l $(TOP)/castlegar_bpe_top_placed.png

# EARLY SIGN-OFF
top-early: $(TOP)/place.done
	signoff run signoff/castlegar_bpe_top.toml --early $(TOP)/placed.def --out $(BUILD)/signoff/ci-top-early -j $(SIGNOFF_THREADS)

# CLOCK TREE
# SRAM clock pins are hung on the flop tree, then the constraints are read
# against the built tree and setup and hold are repaired.
.PHONY: top-cts top-clocks
top-cts: $(TOP)/cts.done

$(TOP)/cts.sha256: $(TOP)/place.done FORCE
	$(call content_stamp,$@,$(TOP)/place.sha256 $(TOP_CONFIG) flow/top/pre_cts.tcl flow/common/cts_cells.tcl \
	    flow/top/post_cts.tcl flow/common/post_cts.tcl tools/top_layout.mk)

$(TOP)/cts.done: $(TOP)/cts.sha256
	$(TOP_FLOW) do-cts
	$(call spare_check,flow/top/spare_plan.tcl,$(TOP_RESULTS)/4_cts.odb,$(TOP)/spares.cts.log)
	touch $@

# CLOCK ARRIVALS
# Top flops, SRAM clock pins and partition clock pins at both corners, with
# each partition's own tree taken from its timing view.
TOP_CLOCK_DB ?= $(TOP_RESULTS)/4_cts.odb
TOP_CLOCK_SPEF ?=
TOP_CLOCK_LOG ?= $(TOP)/clocks
CORNER_LIB_slow := $(SLOW_LIB)
CORNER_LIB_fast := $(FAST_LIB)

top-clocks: $(TOP)/cts.done
	@for corner in slow fast; do \
	    CLOCK_CORNER=$$corner CLOCK_DB=$(TOP_CLOCK_DB) CLOCK_SDC=$(TOP_SDC) \
	    CLOCK_SPEF=$(if $(TOP_CLOCK_SPEF),$(TOP_CLOCK_SPEF).$$corner.spef) \
	    SRAM_LEF=$(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef COLUMN_LEF=$(COLUMN_ABSTRACT)/column_module.lef \
	    CLOCK_LIBS="$$([ $$corner = slow ] && echo $(SLOW_LIB) || echo $(FAST_LIB)) \
	        $(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $(COLUMN_ABSTRACT)/column_module_$$corner.lib" \
	    COLUMN_LIB=$(COLUMN_ABSTRACT)/column_module_$$corner.lib \
	    $(PNR_RUN) flow/top/clock_report.tcl > $(TOP_CLOCK_LOG).$$corner.log 2>&1 \
	        || { tail -20 $(TOP_CLOCK_LOG).$$corner.log; exit 1; }; \
	    awk '/^corner/ {shown = 1} shown || /^(FAIL|SPARES)/ {print} /^PASS apb/ {shown = 0}' $(TOP_CLOCK_LOG).$$corner.log; \
	done; ! grep -q '^FAIL' $(TOP_CLOCK_LOG).*.log

TOP_LOGS := $(TOP)/orfs/logs/sky130hd/castlegar_bpe_top/base
TOP_REPORTS := $(TOP)/orfs/reports/sky130hd/castlegar_bpe_top/base

# GLOBAL ROUTE
# met1 to met5, then antenna repair on the global routes.
.PHONY: top-grt top-route top-final top-final-picture
$(TOP)/grt.done: $(TOP)/cts.done flow/top/antennas.tcl flow/top/clock_trim.tcl flow/top/view_paths.tcl flow/common/tie_padding.tcl flow/common/power_recovery.tcl \
    flow/top/bus_layers.tcl flow/top/bus_plan.tcl flow/top/port_layers.tcl tools/net_layers.tcl
	rm -f $(TOP_REPORTS)/congestion*.rpt
	$(TOP_FLOW) do-5_1_grt
	touch $@

# The router writes a congestion report only where edges are over capacity,
# so the old reports go before each run and a missing one reads as none.
top-grt: $(TOP)/grt.done
	@grep -E 'GRT-0018|GRT-9010|GRT-9011|^Total' $(TOP_LOGS)/5_1_grt.log | tail -4
	@SRAM_LEF=$(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef COLUMN_LEF=$(COLUMN_ABSTRACT)/column_module.lef \
	    tclsh flow/top/spines.tcl $(TOP_REPORTS)/congestion_final.rpt $(TOP_LOGS)/5_1_grt.log

# DETAILED ROUTE AND FILLER CELLS
$(TOP)/route.done: $(TOP)/grt.done
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

top-route: $(TOP)/route.done
	@grep -E 'Number of violations|DRT-0199|ANT-0002|antenna' $(TOP_LOGS)/5_2_route.log | tail -4

# FINAL VIEWS
# The routed database, DEF, netlist and one SPEF per corner, the merged GDS
# with the partition's and the SRAMs' layouts, and timing in both modes at
# both corners on the extracted parasitics. commit.txt beside them names the
# commit they were written from and the sources that differed from it.
TOP_MODES := func shift
TOP_SOURCES := rtl constraints flow tools Makefile

$(TOP)/final.done: $(TOP)/route.done $(COLUMN_GDS)
	$(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call spare_check,flow/top/spare_plan.tcl,$(TOP_RESULTS)/6_final.odb,$(TOP)/spares.final.log)
	@mkdir -p $(TOP)/final
	$(TOP_ENV) $(PNR_RUN) flow/top/final.tcl > $(TOP)/final/final.log 2>&1 || (tail -20 $(TOP)/final/final.log; exit 1)
	$(TOP_FLOW) do-gds
	$(PYTHON_EXE) flow/top/pin_datatype.py $(TOP_RESULTS)/6_final.gds $(TOP)/final/castlegar_bpe_top.gds \
	    > $(TOP)/final/gds.log 2>&1 || (cat $(TOP)/final/gds.log; exit 1)
	git rev-parse HEAD > $(TOP)/final/commit.txt
	git status --porcelain --untracked-files=no -- $(TOP_SOURCES) | sed 's/^.../changed /' >> $(TOP)/final/commit.txt
	touch $@

# $(call stage_timing,DATABASE,SPEF_PREFIX,ESTIMATE,LOG_PREFIX)
define stage_timing
	@for mode in $(TOP_MODES); do for corner in slow fast; do \
	    TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_DB=$(1) \
	    TIMING_SPEF=$(if $(2),$(2).$$corner.spef) TIMING_ESTIMATE=$(3) \
	    TIMING_LIBS="$$([ $$corner = slow ] && echo $(SLOW_LIB) || echo $(FAST_LIB)) \
	        $(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $(COLUMN_ABSTRACT)/column_module_$$corner.lib" \
	    $(PNR_RUN) flow/top/stage_timing.tcl > $(4).$$mode.$$corner.log 2>&1 \
	        || { tail -20 $(4).$$mode.$$corner.log; exit 1; }; \
	    grep '^FIGURE' $(4).$$mode.$$corner.log; \
	done; done
endef

# Timing after the clock tree and after global routing, on estimated wires.
.PHONY: top-stage-timing
top-stage-timing: $(TOP)/grt.done
	$(call stage_timing,$(TOP_RESULTS)/4_cts.odb,,-placement,$(TOP)/timing_cts)
	$(call stage_timing,$(TOP_RESULTS)/5_1_grt.odb,,-global_routing,$(TOP)/timing_grt)

top-final: $(TOP)/final.done
	$(call stage_timing,$(TOP_RESULTS)/6_final.odb,$(TOP)/final/castlegar_bpe_top,,$(TOP)/final/timing)
	$(MAKE) --no-print-directory top-clocks TOP_CLOCK_DB=$(TOP_RESULTS)/6_final.odb \
	    TOP_CLOCK_SPEF=$(abspath $(TOP))/final/castlegar_bpe_top TOP_CLOCK_LOG=$(TOP)/final/clocks

# PICTURE OF THE ROUTED TOP
top-final-picture: $(TOP)/final.done
	PICTURE_LEFS="$(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(COLUMN_ABSTRACT)/column_module.lef" \
	PICTURE_DEF=$(TOP)/final/castlegar_bpe_top.def PICTURE_PNG=$(TOP)/castlegar_bpe_top_routed.png PICTURE_RESOLUTION=2.0 \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(FLOW_THREADS) \
	    flow/common/picture.tcl > $(TOP)/picture_routed.log 2>&1 || (tail -20 $(TOP)/picture_routed.log; exit 1)
	@ls -l $(TOP)/castlegar_bpe_top_routed.png
