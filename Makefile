FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
BUILD := build
LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB := $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export FLOW_HOME SLOW_LIB

.PHONY: all
all: column-place

include tools/tools.mk
-include tb/bench.mk
-include flow/top/top.mk

# STAGE STAMPS
# A stage reruns when the content of its inputs changes, not their dates: each
# stamp holds the inputs' hashes and is only rewritten when they differ.
define content_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# COLUMN PARTITION
COLUMN := $(BUILD)/column_module
COLUMN_RTL ?= rtl/column_module.sv $(sort $(wildcard rtl/column_*_block.sv) $(wildcard rtl/cell_*.sv))
COLUMN_SDC := constraints/column_module.func.sdc
COLUMN_NETLIST := $(COLUMN)/synth/column_module.v
COLUMN_RESULTS := $(COLUMN)/orfs/results/sky130hd/column_module/base
COLUMN_CONFIG := flow/column/config.mk
COLUMN_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(COLUMN_CONFIG) WORK_HOME=$(abspath $(COLUMN))/orfs \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS)

.PHONY: column-synth column-floorplan column-place column-checks column-abstract column-equiv

column-synth: $(COLUMN_NETLIST)

$(COLUMN)/synth/inputs.sha256: FORCE
	$(call content_stamp,$@,$(COLUMN_RTL) $(COLUMN_SDC) tools/synth.tcl)

$(COLUMN_NETLIST): $(COLUMN)/synth/inputs.sha256
	$(call synthesize,column_module,$@,$(COLUMN)/synth/stages,$(COLUMN_SDC),$(COLUMN_RTL))

# Floorplan: outline, pins, scan swap, taps and power grid.
column-floorplan: $(COLUMN)/floorplan.done

$(COLUMN)/floorplan.sha256: $(COLUMN_NETLIST) FORCE
	$(call content_stamp,$@,$(COLUMN_NETLIST) $(COLUMN_SDC) $(COLUMN_CONFIG) \
	    flow/column/pins.tcl flow/column/tapcell.tcl flow/column/pdn.tcl flow/common/scan_swap.tcl)

$(COLUMN)/floorplan.done: $(COLUMN)/floorplan.sha256
	@mkdir -p $(COLUMN_RESULTS)
	cp $(COLUMN_NETLIST) $(COLUMN_RESULTS)/1_2_yosys.v
	cp $(COLUMN_SDC) $(COLUMN_RESULTS)/1_2_yosys.sdc
	$(COLUMN_FLOW) do-1_synth do-floorplan
	touch $@

# Placement: global placement, scan stitch, repair and detailed placement.
column-place: $(COLUMN)/place.done

$(COLUMN)/place.sha256: $(COLUMN)/floorplan.done FORCE
	$(call content_stamp,$@,$(COLUMN)/floorplan.sha256 flow/common/scan_stitch.tcl)

$(COLUMN)/place.done: $(COLUMN)/place.sha256
	$(COLUMN_FLOW) do-place
	RESULTS_DIR=$(COLUMN_RESULTS) $(PNR_RUN) flow/common/write_def.tcl > $(COLUMN)/write_def.log 2>&1
	touch $@

# Clock tree and global route run-through, for early figures only.
.PHONY: column-grt
column-grt: $(COLUMN)/place.done
	$(COLUMN_FLOW) do-cts do-5_1_grt

# Flow checks in each mode: supplies, macros, constraints that match nothing
# and unconstrained endpoints, plus the placed timing figures.
COLUMN_MODES := func shift

column-checks: $(COLUMN)/place.done
	for mode in $(COLUMN_MODES); do \
	    RESULTS_DIR=$(COLUMN_RESULTS) CHECK_SDC=constraints/column_module.$$mode.sdc \
	    FAST_LIB=$(FAST_LIB) \
	    $(PNR_RUN) flow/common/checks.tcl > $(COLUMN)/checks.$$mode.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|PASS|FIGURE)' $(COLUMN)/checks.$$mode.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# Partition views for the top: abstract LEF and one Liberty per corner, each
# written in a session of its own.
COLUMN_CORNERS := slow:ss_100C_1v60 typ:tt_025C_1v80 fast:ff_n40C_1v95

column-abstract: $(COLUMN)/place.done
	@mkdir -p $(COLUMN)/abstract
	grep -v set_driving_cell $(COLUMN_SDC) > $(COLUMN)/abstract/column_module.abstract.sdc
	for corner in $(COLUMN_CORNERS); do \
	    ABSTRACT_CORNER=$${corner%%:*} ABSTRACT_LIB=$(LIB_DIR)/sky130_fd_sc_hd__$${corner#*:}.lib \
	    RESULTS_DIR=$(COLUMN_RESULTS) ABSTRACT_DIR=$(COLUMN)/abstract \
	    $(PNR_RUN) flow/column/abstract.tcl > $(COLUMN)/abstract/$${corner%%:*}.log 2>&1 \
	        || { tail -20 $(COLUMN)/abstract/$${corner%%:*}.log; exit 1; }; \
	done
	ls -l $(COLUMN)/abstract

$(COLUMN)/abstract/column_module.lef $(COLUMN)/abstract/column_module_slow.lib &: $(COLUMN)/place.done
	$(MAKE) --no-print-directory column-abstract

# Picture of the placed partition, drawn by the open layout viewer from DEF.
.PHONY: column-picture
column-picture: $(COLUMN)/place.done
	PICTURE_LEFS= PICTURE_DEF=$(COLUMN_RESULTS)/3_place.def PICTURE_PNG=$(COLUMN)/column_module_placed.png \
	PICTURE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(FLOW_THREADS) \
	    flow/common/picture.tcl > $(COLUMN)/picture.log 2>&1 || (tail -20 $(COLUMN)/picture.log; exit 1)
	@ls -l $(COLUMN)/column_module_placed.png

# Equivalence of the placed netlist, scan held off, against the RTL.
column-equiv: $(COLUMN)/place.done
	RESULTS_DIR=$(COLUMN_RESULTS) NETLIST_OUT=$(COLUMN)/placed.v DROP_PORTS=O_scan_out \
	    $(PNR_RUN) flow/common/write_netlist.tcl > $(COLUMN)/write_netlist.log 2>&1
	$(call equivalence,column_module,$(COLUMN_RTL),$(COLUMN)/placed.v,$(COLUMN)/synth/stages,$(COLUMN)/equiv)

# CI
.PHONY: ci-flow check-floorplan
check-floorplan: $(COLUMN)/place.done
	RESULTS_DIR=$(COLUMN_RESULTS) \
	ROUTING_TOP=$$(sed -n 's/^export MAX_ROUTING_LAYER = //p' $(COLUMN_CONFIG)) \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(COLUMN)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|PASS|ERROR)' $(COLUMN)/check_floorplan.log; exit $$status

ci-flow: column-place column-checks check-floorplan column-equiv

# SIGN-OFF IN CI
# The function checks at both levels, and each level's constraints and taps
# on its placed layout. A FAIL verdict stops make; PARTIAL is the best an
# early or partial run can give.
SIGNOFF_THREADS ?= 8
SIGNOFF_FUNCTION ?= lock,design,bench

.PHONY: signoff-function column-early ci
signoff-function:
	signoff run signoff/castlegar_bpe_top.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/ci-top-function -j $(SIGNOFF_THREADS)
	signoff run signoff/column_module.toml --only lock,design,bench --out $(BUILD)/signoff/ci-column-function -j $(SIGNOFF_THREADS)

column-early: $(COLUMN)/place.done
	signoff run signoff/column_module.toml --early $(COLUMN_RESULTS)/3_place.def --out $(BUILD)/signoff/ci-column-early -j $(SIGNOFF_THREADS)

ci: signoff-function ci-flow column-early top-place top-check top-early
