# TRIAL AT ANOTHER CORE PERIOD
# Both levels through placement at TRIAL_PERIOD_NS, in a build folder of
# their own, with constraints generated from the committed ones. Each level
# runs the rules of the main build with that folder as BUILD, so every stage
# keeps its saved database and reruns only when its inputs change.
TRIAL_PERIOD_NS ?= 10.416
TRIAL := $(BUILD)/trial-$(TRIAL_PERIOD_NS)
TRIAL_SDC := $(TRIAL)/constraints
TRIAL_SDC_FILES := $(addprefix $(TRIAL_SDC)/,$(notdir $(wildcard constraints/*.sdc)))
TRIAL_COLUMN := $(TRIAL)/column_module
TRIAL_COLUMN_RESULTS := $(TRIAL_COLUMN)/orfs/results/sky130hd/column_module/base
TRIAL_TOP := $(TRIAL)/castlegar_bpe_top
TRIAL_TOP_RESULTS := $(TRIAL_TOP)/orfs/results/sky130hd/castlegar_bpe_top/base
TRIAL_ABSTRACT := $(TRIAL_COLUMN)/placed_abstract
TRIAL_TIMING := $(TRIAL)/timing
TRIAL_MAKE = $(MAKE) --no-print-directory BUILD=$(TRIAL) FLOW_THREADS=$(FLOW_THREADS)

.PHONY: trial trial-constraints trial-column trial-abstract trial-top trial-timing trial-power

trial: trial-timing

# CONSTRAINTS
trial-constraints: $(TRIAL_SDC_FILES)

$(TRIAL_SDC)/%.sdc: constraints/%.sdc scripts/trial_constraints.tcl
	tclsh scripts/trial_constraints.tcl $(TRIAL_PERIOD_NS) $< $@

# PARTITION
trial-column: trial-constraints
	$(TRIAL_MAKE) COLUMN_SDC=$(TRIAL_SDC)/column_module.func.sdc \
	    SDC_FILE=$(abspath $(TRIAL_SDC)/column_module.func.sdc) column-place

# PARTITION VIEWS FROM PLACEMENT
# The top places against an abstract and timing views written from the placed
# partition, one corner per session. They hold no clock tree and no routed
# wires: clocks are ideal and wires are the placement estimate.
TRIAL_CORNERS := slow:ss_100C_1v60 typ:tt_025C_1v80 fast:ff_n40C_1v95

trial-abstract: trial-column
	$(MAKE) --no-print-directory $(TRIAL_ABSTRACT)/abstract.done

$(TRIAL_ABSTRACT)/abstract.done: $(TRIAL_COLUMN)/place.done scripts/trial_abstract.tcl flow/column/reset_arcs.py \
        $(TRIAL_SDC)/column_module.func.sdc $(TRIAL_SDC)/column_module.view.sdc
	@mkdir -p $(TRIAL_ABSTRACT)
	rm -f $(TRIAL_ABSTRACT)/column_module*.lib $(TRIAL_ABSTRACT)/column_module.lef
	grep -v set_driving_cell $(TRIAL_SDC)/column_module.func.sdc > $(TRIAL_ABSTRACT)/column_module.abstract.sdc
	! grep -q set_driving_cell $(TRIAL_ABSTRACT)/column_module.abstract.sdc
	for corner in $(TRIAL_CORNERS); do \
	    for reset in functional bypass; do \
	        ABSTRACT_CORNER=$${corner%%:*} ABSTRACT_LIB=$(LIB_DIR)/sky130_fd_sc_hd__$${corner#*:}.lib ABSTRACT_RESET=$$reset \
	        ABSTRACT_SDC="$(TRIAL_ABSTRACT)/column_module.abstract.sdc $(TRIAL_SDC)/column_module.scan_free.sdc \
	            $(TRIAL_SDC)/column_module.view.sdc" \
	        ABSTRACT_DB=$(TRIAL_COLUMN_RESULTS)/3_place.odb ABSTRACT_DIR=$(TRIAL_ABSTRACT) \
	        $(PNR_RUN) scripts/trial_abstract.tcl > $(TRIAL_ABSTRACT)/$${corner%%:*}.$$reset.log 2>&1 \
	            || { tail -20 $(TRIAL_ABSTRACT)/$${corner%%:*}.$$reset.log; exit 1; }; \
	    done; \
	    $(PYTHON_EXE) flow/column/reset_arcs.py $(TRIAL_ABSTRACT)/column_module_$${corner%%:*}.lib \
	        $(TRIAL_ABSTRACT)/column_module_$${corner%%:*}.bypass.lib || exit 1; \
	    rm $(TRIAL_ABSTRACT)/column_module_$${corner%%:*}.bypass.lib; \
	    test -s $(TRIAL_ABSTRACT)/column_module_$${corner%%:*}.lib || exit 1; \
	done
	test -s $(TRIAL_ABSTRACT)/column_module.lef
	touch $@

# TOP LEVEL
trial-top: trial-abstract
	$(TRIAL_MAKE) TOP_SDC=$(TRIAL_SDC)/castlegar_bpe_top.func.sdc COLUMN_ABSTRACT=$(TRIAL_ABSTRACT) \
	    SDC_FILE=$(abspath $(TRIAL_TOP)/castlegar_bpe_top.flow.sdc) top-place

# TIMING
# Setup at the slow corner in both modes, with scan flops, clock gates,
# derates and uncertainty in. The synthesized partition is timed by
# synthesis's own estimate; the placed levels alone and flat on the placer's
# estimated wires, written as SPEF per level for the flat view. Every session
# must run to its end, whatever its slack.
TRIAL_MODES := func shift
TRIAL_SRAM_LIB := $(TRIAL_TOP)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
TRIAL_LIBS_column := $(SLOW_LIB)
TRIAL_LIBS_top := $(SLOW_LIB) $(TRIAL_SRAM_LIB) $(TRIAL_ABSTRACT)/column_module_slow.lib
TRIAL_LIBS_flat := $(SLOW_LIB) $(FLAT_SRAM_LIB)
TRIAL_DB_column := $(TRIAL_COLUMN_RESULTS)/3_place.odb
TRIAL_DB_top := $(TRIAL_TOP_RESULTS)/3_place.odb
TRIAL_SDC_column = $(TRIAL_SDC)/column_module.$(1).sdc
TRIAL_SDC_top = $(TRIAL_SDC)/castlegar_bpe_top.$(1).sdc
TRIAL_SDC_flat = $(TRIAL_SDC)/castlegar_bpe_top.$(1).sdc

# $(call trial_session,VIEW,MODE)
trial_session = TRIAL_VIEW=$(1) TRIAL_MODE=$(2) TRIAL_LIBS="$(TRIAL_LIBS_$(1))" TRIAL_DB=$(TRIAL_DB_$(1)) \
    TRIAL_SDC=$(call TRIAL_SDC_$(1),$(2)) TRIAL_SLACK_LIMIT=$(TRIAL_PERIOD_NS) \
    TRIAL_REPORT=$(TRIAL_TIMING)/$(1).$(2).paths.txt FLAT_TOP_NETLIST=$(TRIAL_TIMING)/castlegar_bpe_top.v \
    FLAT_COLUMN_NETLIST=$(TRIAL_TIMING)/column_module.v FLAT_TOP_SPEF=$(TRIAL_TIMING)/castlegar_bpe_top.spef \
    FLAT_COLUMN_SPEF=$(TRIAL_TIMING)/column_module.spef \
    $(PNR_RUN) scripts/trial_timing.tcl > $(TRIAL_TIMING)/$(1).$(2).log 2>&1

# PLACED NETLISTS
# Each placed level's netlist and its estimated wires as SPEF, for the flat
# view and for the workload trace.
TRIAL_NETLISTS := $(TRIAL_TIMING)/column_module.v $(TRIAL_TIMING)/castlegar_bpe_top.v

# $(call trial_netlist,LEVEL,LIBS,DATABASE)
define trial_netlist
	@mkdir -p $(TRIAL_TIMING)
	ESTIMATE_LIBS="$(2)" ESTIMATE_DB=$(3) ESTIMATE_SPEF=$(TRIAL_TIMING)/$(1).spef \
	    ESTIMATE_NETLIST=$(TRIAL_TIMING)/$(1).v $(PNR_RUN) scripts/flat_estimate.tcl \
	    > $(TRIAL_TIMING)/$(1).estimate.log 2>&1 || (tail -20 $(TRIAL_TIMING)/$(1).estimate.log; exit 1)
endef

$(TRIAL_TIMING)/column_module.v $(TRIAL_TIMING)/column_module.spef &: $(TRIAL_DB_column) scripts/flat_estimate.tcl
	$(call trial_netlist,column_module,$(TRIAL_LIBS_column),$(TRIAL_DB_column))

$(TRIAL_TIMING)/castlegar_bpe_top.v $(TRIAL_TIMING)/castlegar_bpe_top.spef &: $(TRIAL_DB_top) $(TRIAL_ABSTRACT)/abstract.done \
        scripts/flat_estimate.tcl
	$(call trial_netlist,castlegar_bpe_top,$(TRIAL_LIBS_top),$(TRIAL_DB_top))

trial-timing: trial-top
	@mkdir -p $(TRIAL_TIMING)
	$(call synth_endpoints,$(TRIAL_COLUMN)/synth/column_module.v,column_module,$(TRIAL_SDC)/column_module.func.sdc,$(TRIAL_TIMING)/synthesis.endpoints.txt)
	tclsh scripts/trial_synthesis.tcl "synthesis func" $(TRIAL_TIMING)/synthesis.endpoints.txt > $(TRIAL_TIMING)/synthesis.func.log
	$(MAKE) --no-print-directory $(TRIAL_NETLISTS)
	@status=0; \
	$(foreach view,column top flat,$(foreach mode,$(TRIAL_MODES),\
	    $(call trial_session,$(view),$(mode)) || { status=1; tail -5 $(TRIAL_TIMING)/$(view).$(mode).log; }; \
	    grep -q '^PASS' $(TRIAL_TIMING)/$(view).$(mode).log || status=1;)) \
	cat $(TRIAL_TIMING)/synthesis.func.log $(foreach view,column top flat,$(foreach mode,$(TRIAL_MODES),$(TRIAL_TIMING)/$(view).$(mode).log)) \
	    | grep -E '^(FIGURE|CLASS|STAGE|FAIL)' > $(TRIAL_TIMING)/summary.txt; \
	grep -E '^(FIGURE|STAGE|FAIL)' $(TRIAL_TIMING)/summary.txt; \
	exit $$status

# POWER
# The bench's workload run is simulated on each placed level's netlist at the
# trial period, with the kit's cell models, and traced from time 0 to its
# end. The partition's netlist runs as all four copies under the top's RTL
# and is traced at the first copy. The top's netlist runs with the
# partition's RTL. The estimate gives every pin of the placed level the
# activity traced on that netlist, with placement's wire estimate, at the
# typical corner.
TRIAL_ACTIVITY := $(TRIAL)/activity
TRIAL_POWER := $(TRIAL)/power
TRIAL_SIM_THREADS ?= 4
TRIAL_WORKLOAD ?= +test=workload +seed=1
TRIAL_TRACES := $(TRIAL_ACTIVITY)/column_module.vcd $(TRIAL_ACTIVITY)/castlegar_bpe_top.vcd
TRIAL_SOURCES_column_module = $(filter-out rtl/column_%,$(BENCH_SOURCES))
TRIAL_SOURCES_castlegar_bpe_top = $(filter rtl/column_% rtl/cell_%,$(BENCH_SOURCES)) $(filter-out rtl/%,$(BENCH_SOURCES))

# The traces are run again when the plusargs change.
$(TRIAL_ACTIVITY)/plusargs.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(TRIAL_WORKLOAD) +period_ns=$(TRIAL_PERIOD_NS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A trace is kept only from a run that exits 0, passes, and printed the trial
# period as its core clock. The bench takes the first +period_ns it is given.
$(TRIAL_TRACES): FOUR_STATE_THREADS = $(TRIAL_SIM_THREADS)
$(TRIAL_ACTIVITY)/%.vcd: $(TRIAL_TIMING)/%.v $(BENCH_SOURCES) $(TRIAL_ACTIVITY)/plusargs.txt
	@mkdir -p $(@D)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(TRIAL_SOURCES_$*) $< \
	    -v $(BENCH_CELLS)/primitives.v -v $(BENCH_CELLS)/sky130_fd_sc_hd.v > $(@D)/$*.f
	@rm -f $@ $@.part
	$(call four_state_run,$(@D)/$*.f,$(BENCH_TOP),1,$(four_state_netlist_options) $(call four_state_trace,$@.part) \
	    $(TRIAL_WORKLOAD) +period_ns=$(TRIAL_PERIOD_NS)) > $(@D)/$*.log 2>&1 \
	    || { tail -5 $(@D)/$*.log; echo "FAIL trial-power: $* workload run exited with an error"; exit 1; }
	@grep -E '^(RUN|FIGURE|BENCH)' $(@D)/$*.log
	@! grep -q 'BENCH FAIL' $(@D)/$*.log && [ "$$(grep '^BENCH ' $(@D)/$*.log | tail -1)" = "BENCH PASS" ] \
	    || { echo "FAIL trial-power: $* workload run did not pass"; exit 1; }
	@period=$$(sed -n 's/^RUN .*: core clock \([0-9.]*\) ns.*/\1/p' $(@D)/$*.log); \
	awk -v simulated="$$period" -v trial=$(TRIAL_PERIOD_NS) 'BEGIN { exit !(simulated != "" && (simulated - trial) ^ 2 < 1e-8) }' \
	    || { echo "FAIL trial-power: $* workload ran at '$$period' ns, not at the trial period $(TRIAL_PERIOD_NS) ns"; exit 1; }
	@test -s $@.part || { echo "FAIL trial-power: $* workload run left no trace"; exit 1; }
	mv $@.part $@

trial-power: trial-top
	$(MAKE) --no-print-directory $(TRIAL_TRACES)
	$(MAKE) --no-print-directory power-estimate POWER_STAGE=3_place POWER_RUN=$(TRIAL_POWER) \
	    POWER_DB_column_module=$(TRIAL_DB_column) POWER_DB_castlegar_bpe_top=$(TRIAL_DB_top) \
	    POWER_ACTIVITY_column_module=$(TRIAL_ACTIVITY)/column_module.vcd \
	    POWER_ACTIVITY_castlegar_bpe_top=$(TRIAL_ACTIVITY)/castlegar_bpe_top.vcd \
	    POWER_SCOPE_column_module=$(BENCH_TOP)/dut/U0_col_column_module POWER_SCOPE_castlegar_bpe_top=$(BENCH_TOP)/dut \
	    POWER_LIBS_castlegar_bpe_top="$(TYP_LIB) $(TRIAL_SRAM_LIB) $(TRIAL_ABSTRACT)/column_module_typ.lib" \
	    POWER_SDC_column_module=$(TRIAL_SDC)/column_module.func.sdc \
	    POWER_SDC_castlegar_bpe_top=$(TRIAL_SDC)/castlegar_bpe_top.func.sdc

# MESSAGE STAGES AFTER ROUTING
# Worst setup slack of each message stage of the routed partition at ss in
# func, with the built tree and the extracted wires of the slow corner.
ROUTED_COLUMN := $(BUILD)/column_module

.PHONY: column-stages

column-stages: $(ROUTED_COLUMN)/final.done scripts/routed_stages.tcl scripts/trial_stages.tcl
	STAGE_DB=$(ROUTED_COLUMN)/orfs/results/sky130hd/column_module/base/6_final.odb \
	    STAGE_SPEF=$(ROUTED_COLUMN)/final/column_module.slow.spef STAGE_SDC=constraints/column_module.func.sdc \
	    STAGE_SLACK_LIMIT=$(TRIAL_PERIOD_NS) $(PNR_RUN) scripts/routed_stages.tcl \
	    > $(ROUTED_COLUMN)/stages.final.log 2>&1 || { tail -5 $(ROUTED_COLUMN)/stages.final.log; exit 1; }
	@grep -E '^(STAGE|FAIL|PASS)' $(ROUTED_COLUMN)/stages.final.log
