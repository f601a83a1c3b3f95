# TOP LEVEL
TOP := $(BUILD)/castlegar_bpe_top
TOP_RTL ?= rtl/castlegar_bpe_top.sv $(sort $(filter-out rtl/column_% rtl/castlegar_bpe_top.sv,$(wildcard rtl/*.sv)))
TOP_SDC := constraints/castlegar_bpe_top.func.sdc
TOP_NETLIST := $(TOP)/synth/castlegar_bpe_top.v
TOP_RESULTS := $(TOP)/orfs/results/sky130hd/castlegar_bpe_top/base
TOP_CONFIG := flow/top/config.mk
TOP_VIEWS := $(TOP)/views
COLUMN_ABSTRACT ?= $(COLUMN)/abstract
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(abspath $(TOP))/orfs \
    TOP_VIEWS=$(abspath $(TOP_VIEWS)) COLUMN_ABSTRACT=$(abspath $(COLUMN_ABSTRACT)) \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS)
TOP_ENV = TOP_DIR=$(TOP) TOP_RESULTS=$(TOP_RESULTS) TOP_VIEWS=$(TOP_VIEWS) COLUMN_ABSTRACT=$(COLUMN_ABSTRACT)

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

$(TOP)/synth/inputs.sha256: top-views FORCE
	$(call content_stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(COLUMN_ABSTRACT)/column_module_slow.lib)

$(TOP_NETLIST): export SYNTH_MACRO_LIBS = $(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    $(COLUMN_ABSTRACT)/column_module_slow.lib
$(TOP_NETLIST): $(TOP)/synth/inputs.sha256
	$(call synthesize,castlegar_bpe_top,$@,$(TOP)/synth/stages,$(TOP_SDC),$(TOP_RTL))

# FLOORPLAN
# Die, SRAM rows, partitions, channel blockages, the wrap register file's
# region, scan swap, taps and power grid.
top-floorplan: $(TOP)/floorplan.done

$(TOP)/floorplan.sha256: $(TOP_NETLIST) FORCE
	$(call content_stamp,$@,$(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(COLUMN_ABSTRACT)/column_module.lef \
	    flow/top/outline.tcl flow/top/macro_place.tcl flow/top/tapcell.tcl flow/top/pdn.tcl \
	    flow/common/scan_swap.tcl)

$(TOP)/floorplan.done: $(TOP)/floorplan.sha256
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan
	touch $@

# PLACEMENT
# Global placement, pins, repair and detailed placement; the DEF is what the
# open tools and the early sign-off read.
top-place: $(TOP)/place.done

$(TOP)/place.sha256: $(TOP)/floorplan.done FORCE
	$(call content_stamp,$@,$(TOP)/floorplan.sha256 flow/top/pins.tcl flow/top/release_regions.tcl)

$(TOP)/place.done: $(TOP)/place.sha256
	$(TOP_FLOW) do-place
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
top-check: $(TOP)/place.done
	$(TOP_ENV) CHECK_DB=$(TOP_RESULTS)/3_place.odb \
	    SRAM_LEF=$(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef COLUMN_LEF=$(COLUMN_ABSTRACT)/column_module.lef \
	    MAX_ROUTING_LAYER=$$(sed -n 's/^export MAX_ROUTING_LAYER = //p' $(TOP_CONFIG)) \
	    PLACE_DENSITY=$$(sed -n 's/^export PLACE_DENSITY = //p' $(TOP_CONFIG)) \
	    $(PNR_RUN) flow/top/check.tcl > $(TOP)/check.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|ERROR)|^PASS all' $(TOP)/check.log; exit $$status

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
