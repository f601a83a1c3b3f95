# RELEASE 1.1 ECO
# The patches in eco/ are applied to a copy of the released sources under
# build/eco/src. The released tree is never patched, so make still rebuilds
# and signs off release 1.0 from it.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl constraints tb design.json scripts/four_state

.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

$(ECO)/src.sha256: FORCE
	$(call content_stamp,$@,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort))

# The copy's design description names the copied RTL, testbench and
# constraints by their paths from the project's root.
$(ECO_SRC)/design.json: $(ECO)/src.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	! find $(ECO_SRC) -name '*.rej' | grep .
	sed -i -e 's#"rtl/#"$(ECO_SRC)/rtl/#' -e 's#"tb/#"$(ECO_SRC)/tb/#' \
	    -e 's#"constraints/#"$(ECO_SRC)/constraints/#' $@
	! grep -q -e '"rtl/' -e '"tb/' -e '"constraints/' $@

# ECO TESTBENCH
# The patched copy's bench is built from the files that its design
# description lists, in a folder of its own, and run with the patched
# copy's run lists. ECO_BENCH_FRAME_RUNS adds the frame runs of the change
# to the release's.
ECO_BENCH_DIR := $(ECO)/bench
ECO_BENCH_FRAME_RUNS ?= $(BENCH_FRAME_RUNS) frames_irq:13 frame_loss:14
eco_design_files = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(1)))' $(ECO_SRC)/design.json)
eco_bench_files = $(call eco_design_files,d["files"] + d["bench"]["files"])
eco_bench = $(MAKE) --no-print-directory -f $(ECO_SRC)/tb/bench.mk BENCH_DIR=$(ECO_BENCH_DIR) \
    BENCH_SOURCES='$(eco_bench_files)'

.PHONY: eco-bench eco-bench-build eco-bench-frames

eco-bench-build: eco-src
	$(eco_bench) bench-build

eco-bench: eco-src
	$(eco_bench) bench

eco-bench-frames: eco-src
	$(eco_bench) BENCH_FRAME_RUNS='$(ECO_BENCH_FRAME_RUNS)' bench-frames

# PATCHED TOP NETLIST
# The reference of the equivalence check: the patched RTL synthesized with the
# released script and views.
ECO_RTL = $(ECO_SRC)/rtl/castlegar_bpe_top.sv \
    $(sort $(filter-out $(ECO_SRC)/rtl/column_% $(ECO_SRC)/rtl/castlegar_bpe_top.sv,$(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_SDC := $(ECO_SRC)/constraints/castlegar_bpe_top.func.sdc
ECO_NETLIST := $(ECO)/synth/castlegar_bpe_top.v

.PHONY: eco-synth eco-layout eco-final eco-picture
eco-synth: $(ECO_NETLIST)

$(ECO)/synth/inputs.sha256: $(ECO_SRC)/design.json $(COLUMN_ABSTRACT)/column_module_slow.lib FORCE
	$(call content_stamp,$@,$(ECO_RTL) $(ECO_SDC) tools/synth.tcl $(COLUMN_ABSTRACT)/column_module_slow.lib)

$(ECO_NETLIST): export SYNTH_MACRO_LIBS = $(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    $(COLUMN_ABSTRACT)/column_module_slow.lib
$(ECO_NETLIST): $(ECO)/synth/inputs.sha256
	$(call synthesize,castlegar_bpe_top,$@,$(ECO)/synth/stages,$(ECO_SDC),$(ECO_RTL))

# ECO STAGE
# Runs on release 1.0's routed top, which make rebuilds from the locked RTL
# and the released flow. Its result is the filled database of a flow variant
# of its own, which the flow's final report and GDS merge then take.
ECO_RESULTS := $(ECO)/orfs/results/sky130hd/castlegar_bpe_top/eco
ECO_FLOW_SDC := $(ECO)/castlegar_bpe_top.flow.sdc
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(abspath $(ECO))/orfs FLOW_VARIANT=eco \
    TOP_VIEWS=$(abspath $(TOP_VIEWS)) COLUMN_ABSTRACT=$(abspath $(COLUMN_ABSTRACT)) \
    TOP_FLOW_SDC=$(abspath $(ECO_FLOW_SDC)) COLUMN_GDS=$(abspath $(COLUMN_GDS)) \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS)
ECO_LIBS_slow = $(SLOW_LIB) $(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $(COLUMN_ABSTRACT)/column_module_slow.lib
ECO_LIBS_fast = $(FAST_LIB) $(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $(COLUMN_ABSTRACT)/column_module_fast.lib

$(ECO_FLOW_SDC): $(ECO_SRC)/design.json
	test $$(grep -c '^set_case_analysis' $(ECO_SDC)) -eq 2
	sed '/^set_case_analysis/d' $(ECO_SDC) > $@

eco-layout: $(ECO)/layout.done

$(ECO)/layout.sha256: $(TOP)/final.done $(ECO_NETLIST) $(ECO_FLOW_SDC) FORCE
	$(call content_stamp,$@,$(TOP_RESULTS)/6_final.odb $(ECO_FLOW_SDC) $(TOP)/scan_order.txt $(TOP)/scan_chains.txt \
	    flow/eco/irq_eco.tcl)

$(ECO)/layout.done: $(ECO)/layout.sha256
	@mkdir -p $(ECO_RESULTS) $(ECO)/reports
	ECO_START_DB=$(TOP_RESULTS)/6_final.odb ECO_OUT_DB=$(ECO_RESULTS)/6_1_fill.odb ECO_SDC=$(ECO_FLOW_SDC) \
	ECO_SLOW_LIBS="$(ECO_LIBS_slow)" ECO_FAST_LIBS="$(ECO_LIBS_fast)" ECO_REPORTS=$(ECO)/reports \
	ECO_SCAN_ORDER_IN=$(TOP)/scan_order.txt ECO_SCAN_ORDER_OUT=$(ECO)/scan_order.txt \
	ECO_SCAN_CHAINS_IN=$(TOP)/scan_chains.txt ECO_SCAN_CHAINS_OUT=$(ECO)/scan_chains.txt \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd HOLD_SLACK_MARGIN=$$(sed -n 's/^export HOLD_SLACK_MARGIN = //p' $(TOP_CONFIG)) \
	    $(PNR_RUN) flow/eco/irq_eco.tcl > $(ECO)/layout.log 2>&1 || (tail -20 $(ECO)/layout.log; exit 1)
	cp $(ECO_FLOW_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	@grep '^ECO: [0-9]* cells added' $(ECO)/layout.log
	touch $@

# FINAL VIEWS OF THE ECO
eco-final: $(ECO)/final.done

$(ECO)/final.done: $(ECO)/layout.done $(COLUMN_GDS)
	rm -f $(ECO_RESULTS)/6_final.*
	cp $(ECO_FLOW_SDC) $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report
	@mkdir -p $(ECO)/final
	TOP_DIR=$(ECO) TOP_RESULTS=$(ECO_RESULTS) TOP_VIEWS=$(TOP_VIEWS) COLUMN_ABSTRACT=$(COLUMN_ABSTRACT) \
	    $(PNR_RUN) flow/top/final.tcl > $(ECO)/final/final.log 2>&1 || (tail -20 $(ECO)/final/final.log; exit 1)
	$(ECO_FLOW) do-gds
	$(PYTHON_EXE) flow/top/pin_datatype.py $(ECO_RESULTS)/6_final.gds $(ECO)/final/castlegar_bpe_top.gds \
	    > $(ECO)/final/gds.log 2>&1 || (cat $(ECO)/final/gds.log; exit 1)
	git rev-parse HEAD > $(ECO)/final/commit.txt
	git status --porcelain --untracked-files=no -- $(TOP_SOURCES) eco | sed 's/^.../changed /' >> $(ECO)/final/commit.txt
	touch $@

# PROJECT CHECKS ON THE ECO LAYOUT
# The released checks with the ECO's netlist, parasitics, constraints, chain
# lengths and sign-off run in place of release 1.0's. The partition is
# release 1.0's own.
ECO_CHECK_VARIABLES = FLAT_RUN=$(ECO)/flat FLAT_TOP_NETLIST=$(ECO)/final/castlegar_bpe_top.v \
    FLAT_TOP_SPEF=$(ECO)/final/castlegar_bpe_top.CORNER.spef \
    FLAT_SDC_func=$(ECO_SRC)/constraints/castlegar_bpe_top.func.sdc \
    FLAT_SDC_shift=$(ECO_SRC)/constraints/castlegar_bpe_top.shift.sdc \
    BUS_TABLE_DEF=$(ECO)/final/castlegar_bpe_top.def BUS_TABLE_RTL=$(ECO_SRC)/rtl \
    TOP_SCAN_NETLIST=$(ECO)/final/castlegar_bpe_top.v TOP_SCAN_CHAINS=$(ECO)/scan_chains.txt CHECKS=$(ECO)/checks \
    FOUR_STATE=$(ECO)/four_state FOUR_STATE_TOP_NETLIST=$(ECO)/final/castlegar_bpe_top.v \
    FOUR_STATE_RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" \
    FOUR_STATE_BENCH="$(ECO_SRC)/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
        $(ECO_SRC)/scripts/four_state/sram_port1_monitor.sv $(ECO_SRC)/scripts/four_state/four_state_tb.sv" \
    TOP_CHECK_DB=$(ECO_RESULTS)/6_final.odb TOP_CHECK_LOG=$(ECO)/check.log \
    POWER_FEEDS_TOP_DEF=$(ECO)/final/castlegar_bpe_top.def POWER_FEEDS_TOP_CONFIG=signoff/castlegar_bpe_top_irq.toml \
    IR_SUM_TOP_RUN=$(BUILD)/signoff/castlegar_bpe_top_irq
ECO_CHECKS := flat-timing clock-tree bus-table scan-shift-top four-state top-check power-feeds-check ir-sum

.PHONY: eco-checks
eco-checks: $(ECO)/final.done
	@failed=""; \
	for step in $(ECO_CHECKS); do \
	    $(MAKE) --no-print-directory $$step $(ECO_CHECK_VARIABLES) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi; \
	echo "eco-checks: every check passed on the ECO layout"

# HAND-OFF OF RELEASE 1.1
# The top's views come from the ECO database. The partition's are release
# 1.0's, copied from its hand-off and held to it by their hashes.
ECO_HANDOFF := $(ECO)/handoff
ECO_HANDOFF_TOP_VIEWS := $(addprefix $(ECO_HANDOFF)/castlegar_bpe_top/castlegar_bpe_top,.gds .lef .v \
    $(foreach name,$(corner_names),.$(name).spef) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

.PHONY: handoff-eco
handoff-eco: $(ECO)/final.done
	test -s $(HANDOFF)/views.sha256 || { echo "FAIL release 1.0's hand-off is missing: run make handoff"; exit 1; }
	rm -rf $(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)/castlegar_bpe_top $(ECO_HANDOFF)/reports
	cp -r $(HANDOFF_COLUMN) $(ECO_HANDOFF)/
	cp $(ECO)/final/castlegar_bpe_top.gds $(ECO)/final/castlegar_bpe_top.v $(ECO_HANDOFF)/castlegar_bpe_top/
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(ECO)/final/castlegar_bpe_top.$${corner%%:*}.spef $(ECO_HANDOFF)/castlegar_bpe_top/castlegar_bpe_top.$${corner#*:}.spef; \
	done
	ABSTRACT_DB=$(ECO_RESULTS)/6_final.odb ABSTRACT_LEF=$(ECO_HANDOFF)/reports/castlegar_bpe_top.lef \
	    $(PNR_RUN) scripts/handoff/top_abstract.tcl > $(ECO_HANDOFF)/reports/top_abstract.log 2>&1 \
	    || { tail -20 $(ECO_HANDOFF)/reports/top_abstract.log; exit 1; }
	awk -v area=$(HANDOFF_GATE_AREA) -f scripts/handoff/gate_area.awk $(ECO_HANDOFF)/reports/castlegar_bpe_top.lef \
	    > $(ECO_HANDOFF)/castlegar_bpe_top/castlegar_bpe_top.lef
	test $$($(call bare_input_pins,$(ECO_HANDOFF)/castlegar_bpe_top/castlegar_bpe_top.lef)) -eq 0
	$(MAKE) --no-print-directory handoff-eco-sdc HANDOFF_ECO_DB=$(ECO_RESULTS)/6_final.odb \
	    HANDOFF_ECO_FINAL=$(ECO)/final HANDOFF_ECO_CONSTRAINTS=$(ECO_SRC)/constraints HANDOFF_ECO=$(ECO_HANDOFF)
	@missing=0; \
	for view in $(ECO_HANDOFF_TOP_VIEWS); do \
	    [ -s $$view ] || { echo "FAIL hand-off view missing or empty: $$view"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || exit 1
	grep ' column_module/' $(HANDOFF)/views.sha256 > $(ECO_HANDOFF)/reports/column_release_1_0.sha256
	test $$(wc -l < $(ECO_HANDOFF)/reports/column_release_1_0.sha256) -eq 15
	cd $(ECO_HANDOFF) && sha256sum -c reports/column_release_1_0.sha256
	cd $(ECO_HANDOFF) && sha256sum column_module/* $(patsubst $(ECO_HANDOFF)/%,%,$(ECO_HANDOFF_TOP_VIEWS)) > views.sha256
	@echo "hand-off 1.1: the partition's 15 views equal release 1.0's, the top's $(words $(ECO_HANDOFF_TOP_VIEWS)) come from the ECO database"

# PICTURE OF THE ECO
# The routed top with the added cells in red: the whole die with the
# partitions (blue) and SRAMs (brown), and the APB corner at the west edge
# with the released cells in grey.
eco-picture: $(ECO)/final.done
	python3 flow/eco/eco_picture.py --def $(ECO)/final/castlegar_bpe_top.def \
	    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	        $(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(COLUMN_ABSTRACT)/column_module.lef \
	    --changes $(ECO)/reports/change.txt --area 0 1380 200 1780 --output $(ECO)/castlegar_bpe_top_eco.svg
	convert $(ECO)/castlegar_bpe_top_eco.svg $(ECO)/castlegar_bpe_top_eco.png

# ECO FOUR-STATE RESET
# The patched copy of the four-state bench also samples IO_apb_irq.
.PHONY: eco-four-state
eco-four-state: eco-src
	$(MAKE) --no-print-directory four-state-rtl FOUR_STATE=$(ECO)/four_state \
	    FOUR_STATE_RTL='$(call eco_design_files,d["files"])' \
	    FOUR_STATE_BENCH='$(ECO_SRC)/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	    $(ECO_SRC)/scripts/four_state/sram_port1_monitor.sv $(ECO_SRC)/scripts/four_state/four_state_tb.sv'
