# METAL-ONLY CHANGE OF THE TOP
# A change is made on the routed top of a release (ECO_START_DEF) from a list
# of spare uses and pin moves (ECO_CHANGES). Its reference is the synthesis of
# the current sources, which hold the changed RTL. Neither setting has a
# default, because the start and the list belong to one change alone.
ECO_GOALS := eco-start eco-equiv eco-layout eco-final eco-checks eco-layout-files eco-scan-files eco-spares \
    eco-clock-report handoff-eco handoff-eco-sdc eco-picture
ifneq ($(filter $(ECO_GOALS),$(MAKECMDGOALS)),)
ifeq ($(strip $(ECO_START_DEF)),)
$(error ECO_START_DEF is not set: give the routed top DEF of the release that the change starts from, for example ECO_START_DEF=build/castlegar_bpe_top/final/castlegar_bpe_top.def)
endif
ifeq ($(strip $(ECO_CHANGES)),)
$(error ECO_CHANGES is not set: give the change list of spare uses and pin moves, for example ECO_CHANGES=runs/eco_1_4.changes)
endif
ifeq ($(wildcard $(ECO_START_DEF)),)
$(error ECO_START_DEF names $(ECO_START_DEF), which does not exist)
endif
ifeq ($(wildcard $(ECO_CHANGES)),)
$(error ECO_CHANGES names $(ECO_CHANGES), which does not exist)
endif
endif

# Each list gets a build folder and a flow variant of its own, named after it.
ECO_NAME = $(basename $(notdir $(ECO_CHANGES)))
ECO = $(BUILD)/eco/$(ECO_NAME)
ECO_RESULTS = $(BUILD)/eco/orfs/results/sky130hd/castlegar_bpe_top/$(ECO_NAME)
ECO_START = $(ECO)/start
ECO_WORK = $(ECO)/layout
ECO_REPORTS = $(ECO)/reports

# START LAYOUT
# The start is read from its DEF with the release's views: the spare marks
# are set again, and the netlist, database and parasitics of the start are
# written for the later steps. The start is never rebuilt, only stamped.
ECO_TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
ECO_LEFS = $(ECO_TECH_LEF) $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
    $(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(COLUMN_ABSTRACT)/column_module.lef
ECO_START_FILES = ECO_START_DEF=$(ECO_START_DEF) ECO_LEFS="$(ECO_LEFS)" \
    ECO_START_NETLIST=$(ECO_START)/castlegar_bpe_top.v ECO_START_SPEF=$(ECO_START)/castlegar_bpe_top \
    ECO_START_DB=$(ECO_START)/castlegar_bpe_top.odb

.PHONY: eco-start
eco-start: $(ECO_START)/start.done

$(ECO_START)/start.sha256: FORCE
	$(call content_stamp,$@,$(ECO_START_DEF) $(ECO_LEFS) flow/eco/start.tcl)

$(ECO_START)/start.done: $(ECO_START)/start.sha256
	$(ECO_START_FILES) $(PNR_RUN) flow/eco/start.tcl > $(ECO_START)/start.log 2>&1 \
	    || { grep -E '^FAIL' $(ECO_START)/start.log || tail -20 $(ECO_START)/start.log; exit 1; }
	@grep -E '^ECO: (start|dont-touch)' $(ECO_START)/start.log
	touch $@

include tools/eco_layout.mk
include tools/eco_equiv.mk

# CHANGE LIST AGAINST THE SOURCES
# The list applied to the start's netlist must equal the synthesis of the
# current sources register by register before the stage touches the layout.
.PHONY: eco-equiv
eco-equiv: $(ECO)/equiv.done

$(ECO)/equiv.sha256: $(ECO_START)/start.done $(TOP_NETLIST) FORCE
	$(call content_stamp,$@,$(ECO_CHANGES) $(ECO_START)/castlegar_bpe_top.v $(TOP_NETLIST) \
	    flow/eco/apply_changes.py tools/eco_equiv.mk tools/eco_equiv.yaml)

$(ECO)/equiv.done: $(ECO)/equiv.sha256
	$(call eco_equivalence,$(ECO_CHANGES),$(ECO_START)/castlegar_bpe_top.v,$(TOP_NETLIST),$(ECO)/equiv)
	touch $@

# ECO STAGE
# The stage edits the connections, routes the touched nets in a scratch
# session where every other net is held as special wiring, splices their
# wiring back into the DEF and reads the result as the filled database of the
# change's flow variant. A used flop's clock leaf must come from one of the
# clock ports that the constraints define.
ECO_CLOCK_PORTS := $(shell sed -n 's/^create_clock .*\[get_ports \([A-Za-z0-9_]*\)\].*/\1/p' $(TOP_SDC))
# The change is wired on met1 to met3. The touched nets' shapes on the other
# layers are counted against the start.
ECO_HELD_LAYERS := li1 via3 met4 via4 met5
ECO_SCRIPTS := flow/eco/edit.tcl flow/eco/route.tcl flow/eco/final.tcl \
    flow/eco/def_nets.py flow/eco/scratch_def.py flow/eco/splice_def.py tools/wiring_check.tcl tools/eco_layout.mk
ECO_FILES = ECO_START_DB=$(ECO_START)/castlegar_bpe_top.odb ECO_CHANGES=$(ECO_CHANGES) ECO_REPORTS=$(ECO_REPORTS) \
    ECO_CLOCK_PORTS="$(ECO_CLOCK_PORTS)" \
    ECO_START_CELLS=$(ECO_WORK)/start_cells.txt ECO_TOUCHED=$(ECO_WORK)/touched.txt ECO_MARKS=$(ECO_WORK)/marks.txt \
    ECO_EDIT_DB=$(ECO_WORK)/edited.odb ECO_EDIT_DEF=$(ECO_WORK)/edited.def ECO_LEFS="$(ECO_LEFS)" \
    ECO_SCRATCH_DEF=$(ECO_WORK)/scratch.def ECO_BRANCHES=$(ECO_WORK)/branches.txt \
    ECO_ROUTED_DEF=$(ECO_WORK)/scratch_routed.def ECO_SPLICED_DEF=$(ECO_WORK)/spliced.def \
    ECO_OUT_DB=$(ECO_RESULTS)/6_1_fill.odb
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(abspath $(BUILD)/eco/orfs) FLOW_VARIANT=$(ECO_NAME) \
    TOP_VIEWS=$(abspath $(TOP_VIEWS)) COLUMN_ABSTRACT=$(abspath $(COLUMN_ABSTRACT)) \
    TOP_FLOW_SDC=$(abspath $(TOP_FLOW_SDC)) COLUMN_GDS=$(abspath $(COLUMN_GDS)) \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS)

.PHONY: eco-layout eco-final

eco-layout: $(ECO)/layout.done

$(ECO)/layout.sha256: $(ECO_START)/start.done $(TOP_FLOW_SDC) FORCE
	$(call content_stamp,$@,$(ECO_START)/start.sha256 $(ECO_CHANGES) $(TOP_FLOW_SDC) $(ECO_SCRIPTS))

$(ECO)/layout.done: $(ECO)/layout.sha256 $(ECO)/equiv.done
	test -n "$(ECO_CLOCK_PORTS)"
	rm -rf $(ECO_WORK) $(ECO_REPORTS) $(ECO_RESULTS)
	mkdir -p $(ECO_WORK) $(ECO_REPORTS) $(ECO_RESULTS)
	$(ECO_FILES) $(PNR_RUN) flow/eco/edit.tcl > $(ECO_WORK)/edit.log 2>&1 \
	    || { grep -E '^FAIL' $(ECO_WORK)/edit.log || tail -20 $(ECO_WORK)/edit.log; exit 1; }
	@grep -E '^ECO: (names|clock|[0-9]+ nets touched)' $(ECO_WORK)/edit.log
	python3 -B flow/eco/scratch_def.py --def $(ECO_WORK)/edited.def --touched $(ECO_WORK)/touched.txt \
	    --tech-lef $(ECO_TECH_LEF) --output $(ECO_WORK)/scratch.def --branches $(ECO_WORK)/branches.txt
	$(ECO_FILES) $(PNR_RUN) flow/eco/route.tcl > $(ECO_WORK)/route.log 2>&1 \
	    || { grep -E '^FAIL' $(ECO_WORK)/route.log || tail -20 $(ECO_WORK)/route.log; exit 1; }
	python3 -B flow/eco/splice_def.py --edited $(ECO_WORK)/edited.def --routed $(ECO_WORK)/scratch_routed.def \
	    --touched $(ECO_WORK)/touched.txt --branches $(ECO_WORK)/branches.txt \
	    --violations $(ECO_REPORTS)/scratch_route_drc.rpt --tech-lef $(ECO_TECH_LEF) --output $(ECO_WORK)/spliced.def
	$(ECO_FILES) $(PNR_RUN) flow/eco/final.tcl > $(ECO_WORK)/final.log 2>&1 \
	    || { grep -E '^(FAIL|ECO: changed)' $(ECO_WORK)/final.log || tail -20 $(ECO_WORK)/final.log; exit 1; }
	@grep -E '^ECO: [0-9]+ cells added' $(ECO_WORK)/final.log
	cp $(TOP_FLOW_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	touch $@

# FINAL VIEWS OF THE CHANGE
# The flow's final report and GDS merge on the changed database, the DEF,
# netlist and parasitics at each corner, the untouched nets' wiring held to
# the start's, and timing in both modes at both corners: the worst slack of
# the whole top and that of the paths through each touched net.
ECO_FINAL_SCRIPTS := flow/top/final.tcl flow/top/pin_datatype.py flow/top/stage_timing.tcl \
    flow/eco/net_changes.py flow/eco/touched_timing.tcl

eco-final: $(ECO)/final.done

$(ECO)/final.sha256: $(ECO)/layout.done FORCE
	$(call content_stamp,$@,$(ECO)/layout.sha256 $(ECO_FINAL_SCRIPTS) \
	    $(foreach mode,$(TOP_MODES),constraints/castlegar_bpe_top.$(mode).sdc))

$(ECO)/final.done: $(ECO)/final.sha256 $(if $(wildcard $(COLUMN_GDS)),,$(COLUMN_GDS))
	rm -f $(ECO_RESULTS)/6_final.*
	cp $(TOP_FLOW_SDC) $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report
	@mkdir -p $(ECO)/final
	TOP_DIR=$(ECO) TOP_RESULTS=$(ECO_RESULTS) TOP_VIEWS=$(TOP_VIEWS) COLUMN_ABSTRACT=$(COLUMN_ABSTRACT) \
	    $(PNR_RUN) flow/top/final.tcl > $(ECO)/final/final.log 2>&1 || (tail -20 $(ECO)/final/final.log; exit 1)
	$(ECO_FLOW) do-gds
	$(PYTHON_EXE) flow/top/pin_datatype.py $(ECO_RESULTS)/6_final.gds $(ECO)/final/castlegar_bpe_top.gds \
	    > $(ECO)/final/gds.log 2>&1 || (cat $(ECO)/final/gds.log; exit 1)
	python3 -B flow/eco/net_changes.py --start $(ECO_START_DEF) --final $(ECO)/final/castlegar_bpe_top.def \
	    --touched $(ECO_WORK)/touched.txt --tech-lef $(ECO_TECH_LEF) --held "$(ECO_HELD_LAYERS)" \
	    --nets-report $(ECO_REPORTS)/touched_nets.tsv --identity-report $(ECO_REPORTS)/untouched_nets.txt
	$(call stage_timing,$(ECO_RESULTS)/6_final.odb,$(ECO)/final/castlegar_bpe_top,,$(ECO)/final/timing)
	cat $(foreach mode,$(TOP_MODES),$(foreach corner,slow fast,$(ECO)/final/timing.$(mode).$(corner).log)) \
	    | grep '^FIGURE' > $(ECO_REPORTS)/timing.txt
	test $$(wc -l < $(ECO_REPORTS)/timing.txt) -eq $$(( $(words $(TOP_MODES)) * 2 ))
	@for mode in $(TOP_MODES); do for corner in slow fast; do \
	    TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_DB=$(ECO_RESULTS)/6_final.odb \
	    TIMING_SDC=constraints/castlegar_bpe_top.$$mode.sdc \
	    TIMING_SPEF=$(ECO)/final/castlegar_bpe_top.$$corner.spef ECO_TOUCHED=$(ECO_WORK)/touched.txt \
	    TIMING_LIBS="$$([ $$corner = slow ] && echo $(SLOW_LIB) || echo $(FAST_LIB)) \
	        $(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $(COLUMN_ABSTRACT)/column_module_$$corner.lib" \
	    $(PNR_RUN) flow/eco/touched_timing.tcl > $(ECO)/final/touched_timing.$$mode.$$corner.log 2>&1 \
	        || { grep -E '^FAIL' $(ECO)/final/touched_timing.$$mode.$$corner.log \
	             || tail -20 $(ECO)/final/touched_timing.$$mode.$$corner.log; exit 1; }; \
	done; done
	cat $(foreach mode,$(TOP_MODES),$(foreach corner,slow fast,$(ECO)/final/touched_timing.$(mode).$(corner).log)) \
	    | grep '^SLACK' > $(ECO_REPORTS)/touched_timing.txt
	test $$(wc -l < $(ECO_REPORTS)/touched_timing.txt) -eq $$(( $$(grep -c '^[a-z]' $(ECO_WORK)/touched.txt) * $(words $(TOP_MODES)) * 2 ))
	git rev-parse HEAD > $(ECO)/final/commit.txt
	git status --porcelain --untracked-files=no -- $(TOP_SOURCES) eco | sed 's/^.../changed /' >> $(ECO)/final/commit.txt
	sha256sum $(ECO_START_DEF) $(ECO_CHANGES) | sed 's/^/input /' >> $(ECO)/final/commit.txt
	touch $@
