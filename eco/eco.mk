# RELEASE 1.4: INTERRUPT TEST REGISTER AS A METAL-ONLY CHANGE
# The patches in eco/ are applied to a copy of the released sources under
# build/eco/src. The released tree is never patched, so make still rebuilds
# and signs off release 1.3 from it.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl constraints tb tests design.json scripts/four_state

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
	    -e 's#"constraints/#"$(ECO_SRC)/constraints/#' -e 's#"tests/#"$(ECO_SRC)/tests/#' $@
	! grep -q -e '"rtl/' -e '"tb/' -e '"constraints/' -e '"tests/' $@

# PATCHED TOP NETLIST
# The reference of the equivalence check: the patched RTL synthesized with the
# released script, settings and views.
ECO_RTL = $(ECO_SRC)/rtl/castlegar_bpe_top.sv \
    $(sort $(filter-out $(ECO_SRC)/rtl/column_% $(ECO_SRC)/rtl/castlegar_bpe_top.sv,$(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_SDC := $(ECO_SRC)/constraints/castlegar_bpe_top.func.sdc
ECO_NETLIST := $(ECO)/synth/castlegar_bpe_top.v

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(ECO)/synth/inputs.sha256: $(ECO_SRC)/design.json $(COLUMN_ABSTRACT)/column_module_slow.lib FORCE
	$(call content_stamp,$@,$(ECO_RTL) $(ECO_SDC) tools/synth.tcl $(COLUMN_ABSTRACT)/column_module_slow.lib)

$(ECO_NETLIST): export SYNTH_MACRO_LIBS = $(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    $(COLUMN_ABSTRACT)/column_module_slow.lib
$(ECO_NETLIST): $(ECO)/synth/inputs.sha256
	$(call synthesize,castlegar_bpe_top,$@,$(ECO)/synth/stages,$(ECO_SDC),$(ECO_RTL))

# ECO STAGE
# The change is made on release 1.3's routed top. That database is built when
# it is missing but never rebuilt for the change, which must start from the
# signed-off layout: its content is stamped instead. The stage edits the
# connections, routes the touched nets in a scratch session where every other
# net is held as special wiring, splices their wiring back into the DEF and
# reads the result as the filled database of a flow variant of its own.
ECO_CHANGES ?= eco/irq_test.changes
ECO_START_DB := $(TOP_RESULTS)/6_final.odb
ECO_START_DEF := $(TOP)/final/castlegar_bpe_top.def
ECO_RESULTS := $(ECO)/orfs/results/sky130hd/castlegar_bpe_top/eco
ECO_WORK := $(ECO)/layout
ECO_REPORTS := $(ECO)/reports
ECO_FLOW_SDC := $(ECO)/castlegar_bpe_top.flow.sdc
# The change is wired on met1 to met3. The touched nets' shapes on the other
# layers are counted against the start.
ECO_HELD_LAYERS := li1 via3 met4 via4 met5
ECO_TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
ECO_LEFS = $(ECO_TECH_LEF) $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
    $(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(COLUMN_ABSTRACT)/column_module.lef
ECO_SCRIPTS := flow/eco/edit.tcl flow/eco/route.tcl flow/eco/final.tcl \
    flow/eco/def_nets.py flow/eco/scratch_def.py flow/eco/splice_def.py tools/wiring_check.tcl tools/eco_layout.mk
ECO_FILES = ECO_START_DB=$(ECO_START_DB) ECO_CHANGES=$(ECO_CHANGES) ECO_REPORTS=$(ECO_REPORTS) \
    ECO_START_CELLS=$(ECO_WORK)/start_cells.txt ECO_TOUCHED=$(ECO_WORK)/touched.txt ECO_MARKS=$(ECO_WORK)/marks.txt \
    ECO_EDIT_DB=$(ECO_WORK)/edited.odb ECO_EDIT_DEF=$(ECO_WORK)/edited.def ECO_LEFS="$(ECO_LEFS)" \
    ECO_SCRATCH_DEF=$(ECO_WORK)/scratch.def ECO_BRANCHES=$(ECO_WORK)/branches.txt \
    ECO_ROUTED_DEF=$(ECO_WORK)/scratch_routed.def ECO_SPLICED_DEF=$(ECO_WORK)/spliced.def \
    ECO_OUT_DB=$(ECO_RESULTS)/6_1_fill.odb
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(abspath $(ECO))/orfs FLOW_VARIANT=eco \
    TOP_VIEWS=$(abspath $(TOP_VIEWS)) COLUMN_ABSTRACT=$(abspath $(COLUMN_ABSTRACT)) \
    TOP_FLOW_SDC=$(abspath $(ECO_FLOW_SDC)) COLUMN_GDS=$(abspath $(COLUMN_GDS)) \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS)

include tools/eco_layout.mk
include tools/eco_equiv.mk

# CHANGE LIST AGAINST THE PATCHED RTL
# The list applied to release 1.3's routed netlist must equal the patched
# synthesis register by register before the stage touches the layout.
.PHONY: eco-equiv
eco-equiv: $(ECO)/equiv.done

$(ECO)/equiv.sha256: $(ECO_NETLIST) $(if $(wildcard $(TOP)/final/castlegar_bpe_top.v),,$(TOP)/final.done) FORCE
	$(call content_stamp,$@,$(ECO_CHANGES) $(TOP)/final/castlegar_bpe_top.v $(ECO_NETLIST) \
	    flow/eco/apply_changes.py tools/eco_equiv.mk tools/eco_equiv.yaml)

$(ECO)/equiv.done: $(ECO)/equiv.sha256
	$(call eco_equivalence,$(ECO_CHANGES),$(TOP)/final/castlegar_bpe_top.v,$(ECO_NETLIST),$(ECO)/equiv)
	touch $@

.PHONY: eco-layout eco-final

$(ECO_FLOW_SDC): $(ECO_SRC)/design.json
	test $$(grep -c '^set_case_analysis' $(ECO_SDC)) -eq 2
	sed '/^set_case_analysis/d' $(ECO_SDC) > $@
	! grep -q 'set_case_analysis' $@

eco-layout: $(ECO)/layout.done

$(ECO)/layout.sha256: $(if $(wildcard $(ECO_START_DB)),,$(TOP)/final.done) $(ECO_FLOW_SDC) FORCE
	$(call content_stamp,$@,$(ECO_START_DB) $(ECO_START_DEF) $(ECO_CHANGES) $(ECO_FLOW_SDC) $(ECO_SCRIPTS))

$(ECO)/layout.done: $(ECO)/layout.sha256 $(ECO)/equiv.done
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
	cp $(ECO_FLOW_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	touch $@

# FINAL VIEWS OF THE ECO
# The flow's final report and GDS merge on the changed database, the DEF,
# netlist and parasitics at each corner, the untouched nets' wiring held to
# the start's, and timing in both modes at both corners: the worst slack of
# the whole top and that of the paths through each touched net.
ECO_FINAL_SCRIPTS := flow/top/final.tcl flow/top/pin_datatype.py flow/top/stage_timing.tcl \
    flow/eco/net_changes.py flow/eco/touched_timing.tcl

eco-final: $(ECO)/final.done

$(ECO)/final.sha256: $(ECO)/layout.done FORCE
	$(call content_stamp,$@,$(ECO)/layout.sha256 $(ECO_FINAL_SCRIPTS) \
	    $(foreach mode,$(TOP_MODES),$(ECO_SRC)/constraints/castlegar_bpe_top.$(mode).sdc))

$(ECO)/final.done: $(ECO)/final.sha256 $(if $(wildcard $(COLUMN_GDS)),,$(COLUMN_GDS))
	rm -f $(ECO_RESULTS)/6_final.*
	cp $(ECO_FLOW_SDC) $(ECO_RESULTS)/6_final.sdc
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
	    TIMING_SDC=$(ECO_SRC)/constraints/castlegar_bpe_top.$$mode.sdc \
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
	touch $@
