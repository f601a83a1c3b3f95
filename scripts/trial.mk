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

$(TRIAL_ABSTRACT)/abstract.done: $(TRIAL_COLUMN)/place.done scripts/trial_abstract.tcl $(TRIAL_SDC)/column_module.func.sdc
	@mkdir -p $(TRIAL_ABSTRACT)
	rm -f $(TRIAL_ABSTRACT)/column_module*.lib $(TRIAL_ABSTRACT)/column_module.lef
	grep -v set_driving_cell $(TRIAL_SDC)/column_module.func.sdc > $(TRIAL_ABSTRACT)/column_module.abstract.sdc
	! grep -q set_driving_cell $(TRIAL_ABSTRACT)/column_module.abstract.sdc
	for corner in $(TRIAL_CORNERS); do \
	    ABSTRACT_CORNER=$${corner%%:*} ABSTRACT_LIB=$(LIB_DIR)/sky130_fd_sc_hd__$${corner#*:}.lib \
	    ABSTRACT_SDC="$(TRIAL_ABSTRACT)/column_module.abstract.sdc $(TRIAL_SDC)/column_module.scan_free.sdc" \
	    ABSTRACT_DB=$(TRIAL_COLUMN_RESULTS)/3_place.odb ABSTRACT_DIR=$(TRIAL_ABSTRACT) \
	    $(PNR_RUN) scripts/trial_abstract.tcl > $(TRIAL_ABSTRACT)/$${corner%%:*}.log 2>&1 \
	        || { tail -20 $(TRIAL_ABSTRACT)/$${corner%%:*}.log; exit 1; }; \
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

trial-timing: trial-top
	@mkdir -p $(TRIAL_TIMING)
	$(call synth_endpoints,$(TRIAL_COLUMN)/synth/column_module.v,column_module,$(TRIAL_SDC)/column_module.func.sdc,$(TRIAL_TIMING)/synthesis.endpoints.txt)
	tclsh scripts/trial_synthesis.tcl "synthesis func" $(TRIAL_TIMING)/synthesis.endpoints.txt > $(TRIAL_TIMING)/synthesis.func.log
	ESTIMATE_LIBS="$(SLOW_LIB)" ESTIMATE_DB=$(TRIAL_DB_column) ESTIMATE_SPEF=$(TRIAL_TIMING)/column_module.spef \
	    ESTIMATE_NETLIST=$(TRIAL_TIMING)/column_module.v $(PNR_RUN) scripts/flat_estimate.tcl \
	    > $(TRIAL_TIMING)/column_module.estimate.log 2>&1 || (tail -20 $(TRIAL_TIMING)/column_module.estimate.log; exit 1)
	ESTIMATE_LIBS="$(TRIAL_LIBS_top)" ESTIMATE_DB=$(TRIAL_DB_top) ESTIMATE_SPEF=$(TRIAL_TIMING)/castlegar_bpe_top.spef \
	    ESTIMATE_NETLIST=$(TRIAL_TIMING)/castlegar_bpe_top.v $(PNR_RUN) scripts/flat_estimate.tcl \
	    > $(TRIAL_TIMING)/castlegar_bpe_top.estimate.log 2>&1 || (tail -20 $(TRIAL_TIMING)/castlegar_bpe_top.estimate.log; exit 1)
	@status=0; \
	$(foreach view,column top flat,$(foreach mode,$(TRIAL_MODES),\
	    $(call trial_session,$(view),$(mode)) || { status=1; tail -5 $(TRIAL_TIMING)/$(view).$(mode).log; }; \
	    grep -q '^PASS' $(TRIAL_TIMING)/$(view).$(mode).log || status=1;)) \
	cat $(TRIAL_TIMING)/synthesis.func.log $(foreach view,column top flat,$(foreach mode,$(TRIAL_MODES),$(TRIAL_TIMING)/$(view).$(mode).log)) \
	    | grep -E '^(FIGURE|CLASS|STAGE|FAIL)' > $(TRIAL_TIMING)/summary.txt; \
	grep -E '^(FIGURE|STAGE|FAIL)' $(TRIAL_TIMING)/summary.txt; \
	exit $$status

# POWER
# The workload's activity at the trial period comes from the sign-off
# command's power check on each placed level, run alone from a configuration
# and a design description written here. The bench takes its core period
# from the description, so that is where the trial period goes. The check
# itself then stops at extraction, since a placed DEF has no routed net, and
# only its activity file is used. The estimate gives every pin the activity
# simulated on the very same netlist, with placement's wire estimate, at the
# typical corner.
TRIAL_SIGNOFF := $(TRIAL)/signoff
TRIAL_SIGNOFF_OUT ?= $(TRIAL_SIGNOFF)/runs
TRIAL_POWER := $(TRIAL)/power
TRIAL_SIGNOFF_THREADS ?= $(FLOW_THREADS)
TRIAL_DEF_column := $(TRIAL_COLUMN_RESULTS)/3_place.def
TRIAL_DEF_top := $(TRIAL_TOP)/placed.def

# $(call trial_design,COMMITTED,GENERATED)
define trial_design
	@mkdir -p $(dir $(2))
	sed -e '0,/"period_ns": [0-9.]*,/s//"period_ns": $(TRIAL_PERIOD_NS),/' \
	    -e '0,/"target_ns": [0-9.]*/s//"target_ns": $(TRIAL_PERIOD_NS)/' $(1) > $(2)
	test $$(grep -c '"period_ns": $(TRIAL_PERIOD_NS),' $(2)) -eq 1
endef

$(TRIAL_SIGNOFF)/column_module.json: designs/column_module.json
	$(call trial_design,$<,$@)

$(TRIAL_SIGNOFF)/castlegar_bpe_top.json: design.json
	$(call trial_design,$<,$@)

$(TRIAL_SIGNOFF)/column_module.toml: $(TRIAL_SDC)/column_module.func.sdc $(TRIAL_SIGNOFF)/column_module.json
	@mkdir -p $(dir $@)
	printf '%s\n' 'include = "signoff/column_module.limits.toml"' 'design = "$(TRIAL_SIGNOFF)/column_module.json"' \
	    'patience = 2' '' '[files]' 'synth = "$(TRIAL_COLUMN)/synth/column_module.v"' 'def = "$(TRIAL_DEF_column)"' \
	    '' '[[mode]]' 'name = "func"' 'sdc = ["$(word 1,$^)"]' '' '[[inserted]]' 'hold = { I_scan_en = 0, I_scan_mode = 0 }' \
	    'ports = ["I_scan_in*", "O_scan_out*"]' 'stage = "layout"' \
	    'reason = "scan flops are swapped in after the floorplan and stitched after global placement"' > $@
	signoff validate $@

$(TRIAL_SIGNOFF)/castlegar_bpe_top.toml: $(TRIAL_SDC)/castlegar_bpe_top.func.sdc $(TRIAL_SIGNOFF)/castlegar_bpe_top.json
	@mkdir -p $(dir $@)
	printf '%s\n' 'include = "signoff/castlegar_bpe_top.limits.toml"' 'design = "$(TRIAL_SIGNOFF)/castlegar_bpe_top.json"' \
	    'patience = 4' '' '[files]' 'synth = "$(TRIAL_TOP)/synth/castlegar_bpe_top.v"' 'def = "$(TRIAL_DEF_top)"' \
	    '' '[[mode]]' 'name = "func"' 'sdc = ["$(word 1,$^)"]' '' \
	    '[[macro]]' 'name = "sky130_sram_2kbyte_1rw1r_32x512_8"' \
	    'lef = "$(TRIAL_TOP)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"' \
	    'model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]' '' \
	    '[[macro]]' 'name = "column_module"' 'lef = "$(TRIAL_ABSTRACT)/column_module.lef"' \
	    'lib = { slow = "$(TRIAL_ABSTRACT)/column_module_slow.lib", typical = "$(TRIAL_ABSTRACT)/column_module_typ.lib", fast = "$(TRIAL_ABSTRACT)/column_module_fast.lib" }' \
	    '' '[[inserted]]' 'hold = { IO_scan_en = 0, IO_scan_mode = 0 }' 'ports = ["IO_scan_in*", "IO_scan_out*"]' \
	    'stage = "layout"' 'reason = "scan flops are swapped in after the floorplan and stitched after global placement"' > $@
	signoff validate $@

# $(call trial_activity,LEVEL)
define trial_activity
	signoff run $(TRIAL_SIGNOFF)/$(1).toml --only power --out $(TRIAL_SIGNOFF_OUT)/$(1) \
	    -j $(TRIAL_SIGNOFF_THREADS) > $(TRIAL_SIGNOFF)/$(1).log 2>&1; \
	test -s $@ || { tail -20 $(TRIAL_SIGNOFF)/$(1).log; exit 1; }
	grep -q 'period_ns=$(TRIAL_PERIOD_NS) ' $(dir $@)run.log.cmd \
	    || { echo "FAIL trial-power: $(1) workload not run at $(TRIAL_PERIOD_NS) ns"; exit 1; }
	grep -q '^BENCH PASS' $(dir $@)run.log || { echo "FAIL trial-power: $(1) workload failed"; exit 1; }
endef

$(TRIAL_SIGNOFF_OUT)/column_module/activity/activity.tcl: $(TRIAL_SIGNOFF)/column_module.toml $(TRIAL_DEF_column)
	$(call trial_activity,column_module)

$(TRIAL_SIGNOFF_OUT)/castlegar_bpe_top/activity/activity.tcl: $(TRIAL_SIGNOFF)/castlegar_bpe_top.toml $(TRIAL_DEF_top)
	$(call trial_activity,castlegar_bpe_top)

trial-power: trial-top
	$(MAKE) --no-print-directory $(TRIAL_SIGNOFF_OUT)/column_module/activity/activity.tcl \
	    $(TRIAL_SIGNOFF_OUT)/castlegar_bpe_top/activity/activity.tcl
	$(MAKE) --no-print-directory power-estimate POWER_STAGE=3_place POWER_RUN=$(TRIAL_POWER) POWER_MATCH=all \
	    POWER_DB_column_module=$(TRIAL_DB_column) POWER_DB_castlegar_bpe_top=$(TRIAL_DB_top) \
	    POWER_ACTIVITY_column_module=$(TRIAL_SIGNOFF_OUT)/column_module/activity/activity.tcl \
	    POWER_ACTIVITY_castlegar_bpe_top=$(TRIAL_SIGNOFF_OUT)/castlegar_bpe_top/activity/activity.tcl \
	    POWER_LIBS_castlegar_bpe_top="$(TYP_LIB) $(TRIAL_SRAM_LIB) $(TRIAL_ABSTRACT)/column_module_typ.lib" \
	    POWER_SDC_column_module=$(TRIAL_SDC)/column_module.func.sdc \
	    POWER_SDC_castlegar_bpe_top=$(TRIAL_SDC)/castlegar_bpe_top.func.sdc
