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
-include tb/column_bench.mk
-include flow/top/top.mk
-include scripts/timing.mk
include scripts/trial.mk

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

# SPARE COUNT
# $(call spare_check,PLAN,DATABASE,LOG)
define spare_check
	SPARE_PLAN=$(1) CHECK_DB=$(2) $(PNR_RUN) scripts/spare_check.tcl > $(3) 2>&1 \
	    || { grep -E '^(FAIL|cluster|spares)' $(3) | head -40; exit 1; }
	@grep -E '^(spares|PASS)' $(3)
endef

# COLUMN PARTITION
COLUMN := $(BUILD)/column_module
COLUMN_RTL ?= rtl/column_module.sv $(sort $(wildcard rtl/column_*_block.sv) $(wildcard rtl/cell_*.sv))
COLUMN_SDC := constraints/column_module.func.sdc
COLUMN_NETLIST := $(COLUMN)/synth/column_module.v
COLUMN_RESULTS := $(COLUMN)/orfs/results/sky130hd/column_module/base
COLUMN_CONFIG := flow/column/config.mk
COLUMN_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(COLUMN_CONFIG) WORK_HOME=$(abspath $(COLUMN))/orfs \
    CTS_ARGS="$(COLUMN_CTS_ARGS)" OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS)

include tools/column_layout.mk

.PHONY: column-synth column-floorplan column-place column-checks column-equiv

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
	$(call content_stamp,$@,$(COLUMN)/floorplan.sha256 flow/column/post_global_place.tcl \
	    flow/column/port_cells.tcl flow/column/port_cells_fix.tcl flow/column/reset_tree.tcl flow/common/scan_stitch.tcl \
	    flow/common/spares.tcl flow/column/spares.tcl flow/column/spare_plan.tcl flow/common/tie_padding.tcl \
	    flow/column/pre_detail_place.tcl flow/common/spare_hold.tcl)

$(COLUMN)/place.done: $(COLUMN)/place.sha256
	$(COLUMN_FLOW) do-place
	$(call spare_check,flow/column/spare_plan.tcl,$(COLUMN_RESULTS)/3_place.odb,$(COLUMN)/spares.place.log)
	RESULTS_DIR=$(COLUMN_RESULTS) $(PNR_RUN) flow/common/write_def.tcl > $(COLUMN)/write_def.log 2>&1
	touch $@

# Flow checks in each mode: supplies, macros, constraints that match nothing
# and unconstrained endpoints, plus the placed timing figures.
COLUMN_MODES := func shift

column-checks: $(COLUMN)/place.done
	for mode in $(COLUMN_MODES); do \
	    RESULTS_DIR=$(COLUMN_RESULTS) CHECK_SDC=constraints/column_module.$$mode.sdc \
	    FAST_LIB=$(FAST_LIB) \
	    $(PNR_RUN) flow/common/checks.tcl > $(COLUMN)/checks.$$mode.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|PASS|FIGURE|SPARES)' $(COLUMN)/checks.$$mode.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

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

# COLUMN BACK END
# Clock tree, global route, detailed route and the hand-off views. Each stage
# saves its database and reruns only when the content of its inputs changes.
COLUMN_FLOW_SDC := $(COLUMN_SDC) constraints/column_module.scan_free.sdc
COLUMN_FINAL := $(COLUMN)/final
COLUMN_ABSTRACT_DIR := $(COLUMN)/abstract

# $(call column_timing,STAGE,DATABASE,PARASITICS)
# Setup and hold at both corners in each sign-off mode, with the clock
# insertion and skew at the registers.
define column_timing
	for mode in $(COLUMN_MODES); do \
	    TIMING_MODE=$$mode TIMING_DB=$(2) TIMING_PARASITICS=$(3) TIMING_SDC=constraints/column_module.$$mode.sdc \
	    SLOW_LIB=$(SLOW_LIB) FAST_LIB=$(FAST_LIB) $(PNR_RUN) flow/column/timing.tcl > $(COLUMN)/timing.$(1).$$mode.log 2>&1 \
	        || { tail -20 $(COLUMN)/timing.$(1).$$mode.log; exit 1; }; \
	    grep '^FIGURE' $(COLUMN)/timing.$(1).$$mode.log; \
	done
endef

.PHONY: column-cts column-grt column-route column-final column-abstract column-timing column-routed-picture

# Clock tree with timing repair in the post-tree hook.
column-cts: $(COLUMN)/cts.done

$(COLUMN)/cts.sha256: $(COLUMN)/place.done FORCE
	$(call content_stamp,$@,$(COLUMN)/place.sha256 $(COLUMN_FLOW_SDC) $(COLUMN_CONFIG) \
	    flow/common/pre_cts.tcl flow/common/cts_cells.tcl flow/common/post_cts.tcl tools/router_settings.tcl tools/column_layout.mk)

$(COLUMN)/cts.done: $(COLUMN)/cts.sha256
	$(COLUMN_FLOW) do-cts
	$(call spare_check,flow/column/spare_plan.tcl,$(COLUMN_RESULTS)/4_cts.odb,$(COLUMN)/spares.cts.log)
	$(call column_timing,cts,$(COLUMN_RESULTS)/4_cts.odb,placement)
	touch $@

# Global route with repair on its estimates and antenna repair.
column-grt: $(COLUMN)/grt.done

$(COLUMN)/grt.sha256: $(COLUMN)/cts.done FORCE
	$(call content_stamp,$@,$(COLUMN)/cts.sha256 flow/common/pre_grt.tcl flow/common/post_grt.tcl \
	    flow/common/power_recovery.tcl)

$(COLUMN)/grt.done: $(COLUMN)/grt.sha256
	$(COLUMN_FLOW) do-5_1_grt
	$(call column_timing,grt,$(COLUMN_RESULTS)/5_1_grt.odb,global_routing)
	touch $@

# Detailed route and fill cells.
column-route: $(COLUMN)/route.done

$(COLUMN)/route.done: $(COLUMN)/grt.done
	$(COLUMN_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# FINAL OUTPUTS
# The final report writes the database, DEF and netlist, the GDS is merged by
# the flow's open layout tool, and the partition's pins are then copied onto
# the drawing datatype. Parasitics are extracted once per corner.
column-final: $(COLUMN)/final.done $(COLUMN)/abstract.done $(COLUMN)/column_module_routed.png

$(COLUMN)/final.done: $(COLUMN)/route.done flow/column/extract.tcl flow/common/gds_pins.py
	$(COLUMN_FLOW) do-finish do-gds
	$(call spare_check,flow/column/spare_plan.tcl,$(COLUMN_RESULTS)/6_final.odb,$(COLUMN)/spares.final.log)
	@mkdir -p $(COLUMN_FINAL)
	cp $(COLUMN_RESULTS)/6_final.def $(COLUMN_FINAL)/column_module.def
	cp $(COLUMN_RESULTS)/6_final.v $(COLUMN_FINAL)/column_module.v
	$(PYTHON_EXE) flow/common/gds_pins.py $(COLUMN_RESULTS)/6_final.gds $(COLUMN_FINAL)/column_module.gds \
	    $$(sed -n 's/^PINS \([0-9]*\) ;/\1/p' $(COLUMN_FINAL)/column_module.def)
	RESULTS_DIR=$(COLUMN_RESULTS) SPEF_DIR=$(COLUMN_FINAL) SLOW_LIB=$(SLOW_LIB) \
	    $(PNR_RUN) flow/column/extract.tcl > $(COLUMN_FINAL)/extract.log 2>&1 || (tail -20 $(COLUMN_FINAL)/extract.log; exit 1)
	$(call column_timing,final,$(COLUMN_RESULTS)/6_final.odb,$(COLUMN_FINAL))
	touch $@

column-timing: $(COLUMN)/final.done
	$(call column_timing,final,$(COLUMN_RESULTS)/6_final.odb,$(COLUMN_FINAL))

# FLOW AGAINST SIGN-OFF
# The flow's slack on the routed partition against sign-off's, endpoint by
# endpoint, on sign-off's worst setup paths at ss and hold paths at ff. It
# reads a sign-off slack run of the same layout, given as COLUMN_GAP_SIGNOFF.
COLUMN_GAP_SIGNOFF ?= $(BUILD)/signoff/g_slack
COLUMN_GAP_COUNT ?= 40

.PHONY: column-slack-gap
column-slack-gap: $(COLUMN)/final.done
	for mode in $(COLUMN_MODES); do \
	    GAP_MODE=$$mode GAP_DB=$(COLUMN_RESULTS)/6_final.odb GAP_PARASITICS=$(COLUMN_FINAL) \
	    GAP_SDC=constraints/column_module.$$mode.sdc GAP_SIGNOFF=$(COLUMN_GAP_SIGNOFF)/timing GAP_COUNT=$(COLUMN_GAP_COUNT) \
	    SLOW_LIB=$(SLOW_LIB) FAST_LIB=$(FAST_LIB) $(PNR_RUN) flow/column/slack_gap.tcl > $(COLUMN)/slack_gap.$$mode.log 2>&1 \
	        || { tail -5 $(COLUMN)/slack_gap.$$mode.log; exit 1; }; \
	    grep '^FIGURE' $(COLUMN)/slack_gap.$$mode.log; \
	done

# Partition views for the top from the routed design: abstract LEF and one
# Liberty per corner, each written in sessions of its own from its own
# parasitics. The views keep the scan arcs, so the constraints leave the scan
# enable free as in the flow. Each corner is written once with the reset
# synchronizer in use and once through the scan bypass, and the bypass
# session's arcs at I_rst_n join the first view under I_scan_mode.
COLUMN_CORNERS := slow:ss_100C_1v60 typ:tt_025C_1v80 fast:ff_n40C_1v95
COLUMN_VIEW_SDC := constraints/column_module.scan_free.sdc constraints/column_module.view.sdc

column-abstract: $(COLUMN)/abstract.done

$(COLUMN)/abstract.done: $(COLUMN)/final.done flow/column/abstract.tcl flow/column/reset_arcs.py \
        $(COLUMN_FLOW_SDC) $(COLUMN_VIEW_SDC)
	@mkdir -p $(COLUMN_ABSTRACT_DIR)
	rm -f $(COLUMN_ABSTRACT_DIR)/column_module*.lib $(COLUMN_ABSTRACT_DIR)/column_module.lef
	grep -v set_driving_cell $(COLUMN_SDC) > $(COLUMN_ABSTRACT_DIR)/column_module.abstract.sdc
	! grep -q set_driving_cell $(COLUMN_ABSTRACT_DIR)/column_module.abstract.sdc
	for corner in $(COLUMN_CORNERS); do \
	    for reset in functional bypass; do \
	        ABSTRACT_CORNER=$${corner%%:*} ABSTRACT_LIB=$(LIB_DIR)/sky130_fd_sc_hd__$${corner#*:}.lib \
	        ABSTRACT_SDC="$(COLUMN_ABSTRACT_DIR)/column_module.abstract.sdc $(COLUMN_VIEW_SDC)" ABSTRACT_RESET=$$reset \
	        RESULTS_DIR=$(COLUMN_RESULTS) SPEF_DIR=$(COLUMN_FINAL) ABSTRACT_DIR=$(COLUMN_ABSTRACT_DIR) \
	        $(PNR_RUN) flow/column/abstract.tcl > $(COLUMN_ABSTRACT_DIR)/$${corner%%:*}.$$reset.log 2>&1 \
	            || { tail -20 $(COLUMN_ABSTRACT_DIR)/$${corner%%:*}.$$reset.log; exit 1; }; \
	    done; \
	    $(PYTHON_EXE) flow/column/reset_arcs.py $(COLUMN_ABSTRACT_DIR)/column_module_$${corner%%:*}.lib \
	        $(COLUMN_ABSTRACT_DIR)/column_module_$${corner%%:*}.bypass.lib || exit 1; \
	    rm $(COLUMN_ABSTRACT_DIR)/column_module_$${corner%%:*}.bypass.lib; \
	done
	ls -l $(COLUMN_ABSTRACT_DIR)
	touch $@

$(COLUMN_ABSTRACT_DIR)/column_module.lef $(COLUMN_ABSTRACT_DIR)/column_module_slow.lib: $(COLUMN)/abstract.done

# PICTURE OF THE ROUTED PARTITION
column-routed-picture: $(COLUMN)/column_module_routed.png

$(COLUMN)/column_module_routed.png: $(COLUMN)/final.done
	PICTURE_LEFS= PICTURE_DEF=$(COLUMN_FINAL)/column_module.def PICTURE_PNG=$@ \
	PICTURE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(FLOW_THREADS) \
	    flow/common/picture.tcl > $(COLUMN)/routed_picture.log 2>&1 || (tail -20 $(COLUMN)/routed_picture.log; exit 1)
	@ls -l $@

# CI
.PHONY: ci-flow check-floorplan
check-floorplan: $(COLUMN)/place.done
	RESULTS_DIR=$(COLUMN_RESULTS) \
	ROUTING_TOP=$$(sed -n 's/^export MAX_ROUTING_LAYER = //p' $(COLUMN_CONFIG)) \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(COLUMN)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|PASS|ERROR|SPARES)' $(COLUMN)/check_floorplan.log; exit $$status

ci-flow: column-place column-checks check-floorplan column-equiv

# SIGN-OFF IN CI
# The function checks at both levels, and each level's constraints and taps
# on its placed layout. A FAIL verdict stops make; PARTIAL is the best an
# early or partial run can give.
SIGNOFF_THREADS ?= 8
SIGNOFF_FUNCTION ?= lock,design,bench,coverage

.PHONY: signoff-function top-function top-bench top-coverage top-mutants column-function other-period-function column-early ci-layout ci-column-layout ci

signoff-function: top-function top-mutants column-function

top-function:
	signoff run signoff/castlegar_bpe_top.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/ci-top-function -j $(SIGNOFF_THREADS)

top-bench:
	signoff run signoff/castlegar_bpe_top.toml --only lock,design,bench --out $(BUILD)/signoff/ci-top-bench -j $(SIGNOFF_THREADS)

top-coverage:
	signoff run signoff/castlegar_bpe_top.toml --only design,coverage --out $(BUILD)/signoff/ci-top-coverage -j $(SIGNOFF_THREADS)

# Mutants get a run of their own. In the same run as the bench, their bench
# build waits for the bench's, which puts about 200 s on the longest lane.
top-mutants:
	signoff run signoff/castlegar_bpe_top.toml --only mutants --out $(BUILD)/signoff/ci-top-mutants -j $(SIGNOFF_THREADS)

# The partition has its own bench since release 1.6, so its coverage and
# mutants are judged on it, in the same run, which is short.
column-function:
	signoff run signoff/column_module.toml --only $(SIGNOFF_FUNCTION),mutants --out $(BUILD)/signoff/ci-column-function -j $(SIGNOFF_THREADS)

column-early: $(COLUMN)/place.done
	signoff run signoff/column_module.toml --early $(COLUMN_RESULTS)/3_place.def --out $(BUILD)/signoff/ci-column-early -j $(SIGNOFF_THREADS)

# Both levels' bench runs again at the other core period of the pair, from
# generated copies of the design descriptions and configurations.
other-period-function:
	$(MAKE) --no-print-directory bench-signoff-other-period BENCH_SIGNOFF_THREADS=$(SIGNOFF_THREADS)

ci-layout: ci-flow column-early top-place top-check top-early

ci-column-layout: column-function ci-layout

# CI LANES
# Each lane is a make of its own with its own thread count, and the lanes run
# side by side on the 15 cores. The mutants lane is the longest and its runs
# scale with their threads, so it takes most of them. A lane's output goes to
# its log, printed whole once every lane has ended, so that the lanes do not
# interleave.
# In one sign-off run the top's bench and coverage models compile side by
# side on its threads, and at c41429e the bench's compile took 19 minutes of
# the top function lane's 1,215 s, against 11 minutes alone on one thread in
# the other-period lane. So bench and coverage get lanes of their own, and
# the mutants lane, which ended at 1,173 s on 10 threads, gets the rest.
CI_LANES ?= top-mutants:11 top-bench:1 top-coverage:1 other-period-function:1 ci-column-layout:1
CI_LOGS := $(BUILD)/ci

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@for lane in $(CI_LANES); do \
	    target=$${lane%%:*}; threads=$${lane#*:}; \
	    ( start=$$(date +%s); \
	      $(MAKE) --no-print-directory -j1 $$target SIGNOFF_THREADS=$$threads FLOW_THREADS=$$threads \
	          > $(CI_LOGS)/$$target.log 2>&1; \
	      status=$$?; seconds=$$(( $$(date +%s) - start )); \
	      echo "$$status $$seconds" > $(CI_LOGS)/$$target.status; \
	      echo "ci: $$target ended with exit $$status after $$seconds s" ) & \
	done; \
	wait
	@for lane in $(CI_LANES); do \
	    echo "==== $${lane%%:*}"; cat $(CI_LOGS)/$${lane%%:*}.log; \
	done
	@passed=0; failed=0; \
	for lane in $(CI_LANES); do \
	    target=$${lane%%:*}; status=missing; seconds=-; \
	    [ -s $(CI_LOGS)/$$target.status ] && read status seconds < $(CI_LOGS)/$$target.status; \
	    if [ "$$status" = 0 ]; then result=pass; passed=$$((passed + 1)); else result=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-16s %-5s exit %-7s %5s s\n' $$target $$result $$status $$seconds; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# FULL SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each,
# partition first, and the project's own checks. Every step runs even when an
# earlier one fails, and make fails at the end if any did.
SIGNOFF_CHECKS := flat-timing clock-tree bus-table exceptions scan-shift four-state check-floorplan top-check power-feeds-check ir-sum
SIGNOFF_LEVELS := column_module castlegar_bpe_top
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the whole runs.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff:
	@failed=""; \
	for step in column-final top-final handoff; do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	for level in $(SIGNOFF_LEVELS); do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || failed="$$failed signoff:$$level"; \
	done; \
	for step in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and every check passed"
-include scripts/checks.mk
include scripts/handoff.mk
include scripts/spares.mk
include eco/eco.mk
-include eco/checks.mk
-include eco/handoff.mk
