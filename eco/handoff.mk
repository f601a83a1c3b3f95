# HAND-OFF OF A METAL-ONLY CHANGE
# The top's views come from the changed database. The partition is not
# touched by the change, so its views are those of the start's hand-off,
# copied from it and held to it by their hashes. The target reads the
# change's results as they stand and builds nothing.
ECO_HANDOFF = $(ECO)/handoff
ECO_HANDOFF_TOP = $(ECO_HANDOFF)/castlegar_bpe_top
ECO_HANDOFF_REPORTS = $(ECO_HANDOFF)/reports
ECO_HANDOFF_DB ?= $(ECO_RESULTS)/6_final.odb
ECO_HANDOFF_FINAL ?= $(ECO)/final

ECO_HANDOFF_COLUMN_VIEWS := $(filter $(HANDOFF_COLUMN)/%,$(HANDOFF_VIEWS))
ECO_HANDOFF_TOP_VIEWS := $(addprefix $(ECO_HANDOFF_TOP)/castlegar_bpe_top,.gds .lef .v \
    $(foreach name,$(corner_names),.$(name).spef) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))
ECO_HANDOFF_INPUTS := $(ECO_HANDOFF_DB) $(HANDOFF)/views.sha256 $(ECO_HANDOFF_COLUMN_VIEWS) \
    $(addprefix $(ECO_HANDOFF_FINAL)/castlegar_bpe_top,.gds .v $(foreach corner,$(HANDOFF_CORNERS),.$(firstword $(subst :, ,$(corner))).spef)) \
    $(foreach mode,$(HANDOFF_MODES),constraints/castlegar_bpe_top.$(mode).sdc)

.PHONY: handoff-eco handoff-eco-sdc eco-picture

handoff-eco:
	@missing=0; \
	for input in $(ECO_HANDOFF_INPUTS); do \
	    [ -s $$input ] || { echo "FAIL hand-off input missing or empty: $$input"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || { echo "FAIL make handoff and make eco-final come first"; exit 1; }
	rm -rf $(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)/column_module $(ECO_HANDOFF_TOP) $(ECO_HANDOFF_REPORTS)
	cp $(ECO_HANDOFF_COLUMN_VIEWS) $(ECO_HANDOFF)/column_module/
	grep ' column_module/' $(HANDOFF)/views.sha256 > $(ECO_HANDOFF_REPORTS)/column_start.sha256
	test $$(wc -l < $(ECO_HANDOFF_REPORTS)/column_start.sha256) -eq $(words $(ECO_HANDOFF_COLUMN_VIEWS))
	cd $(ECO_HANDOFF) && sha256sum --check --strict $(notdir $(ECO_HANDOFF_REPORTS))/column_start.sha256
	cp $(ECO_HANDOFF_FINAL)/castlegar_bpe_top.gds $(ECO_HANDOFF_FINAL)/castlegar_bpe_top.v $(ECO_HANDOFF_TOP)/
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(ECO_HANDOFF_FINAL)/castlegar_bpe_top.$${corner%%:*}.spef $(ECO_HANDOFF_TOP)/castlegar_bpe_top.$${corner#*:}.spef; \
	done
	ABSTRACT_DB=$(ECO_HANDOFF_DB) ABSTRACT_LEF=$(ECO_HANDOFF_REPORTS)/castlegar_bpe_top.lef \
	    $(PNR_RUN) scripts/handoff/top_abstract.tcl > $(ECO_HANDOFF_REPORTS)/top_abstract.log 2>&1 \
	    || { tail -20 $(ECO_HANDOFF_REPORTS)/top_abstract.log; exit 1; }
	awk -v area=$(HANDOFF_GATE_AREA) -f scripts/handoff/gate_area.awk $(ECO_HANDOFF_REPORTS)/castlegar_bpe_top.lef \
	    > $(ECO_HANDOFF_TOP)/castlegar_bpe_top.lef
	test $$($(call bare_input_pins,$(ECO_HANDOFF_TOP)/castlegar_bpe_top.lef)) -eq 0
	tclsh scripts/handoff/pin_check.tcl flow/top/pin_table.tcl $(ECO_HANDOFF_TOP)/castlegar_bpe_top.lef
	$(MAKE) --no-print-directory handoff-eco-sdc
	@missing=0; \
	for view in $(ECO_HANDOFF_TOP_VIEWS); do \
	    [ -s $$view ] || { echo "FAIL hand-off view missing or empty: $$view"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ]
	cd $(ECO_HANDOFF) && sha256sum $(patsubst $(ECO_HANDOFF)/%,%,$(ECO_HANDOFF_TOP_VIEWS)) \
	    $(addprefix column_module/,$(notdir $(ECO_HANDOFF_COLUMN_VIEWS))) > views.sha256
	@echo "hand-off of $(ECO_NAME): the partition's $(words $(ECO_HANDOFF_COLUMN_VIEWS)) views equal the start's," \
	    "the top's $(words $(ECO_HANDOFF_TOP_VIEWS)) come from the changed database"

# RESOLVED SDC OF THE CHANGED TOP
# The constraints of the sources, written and checked on the changed
# database, its netlist and its parasitics as for a release.
handoff_eco_sdc = SDC_LEVELS=castlegar_bpe_top SDC_DB_castlegar_bpe_top=$(ECO_HANDOFF_DB) \
    SDC_CONSTRAINTS_castlegar_bpe_top=constraints/castlegar_bpe_top.MODE.sdc \
    SDC_NETLIST_castlegar_bpe_top=$(ECO_HANDOFF_FINAL)/castlegar_bpe_top.v \
    SDC_SPEF_castlegar_bpe_top=$(ECO_HANDOFF_FINAL)/castlegar_bpe_top.CORNER.spef \
    SDC_OUT_castlegar_bpe_top=$(ECO_HANDOFF_TOP) SDC_REPORTS=$(ECO_HANDOFF_REPORTS)

handoff-eco-sdc:
	$(MAKE) --no-print-directory resolved-sdc $(handoff_eco_sdc)
	$(MAKE) --no-print-directory resolved-sdc-check $(handoff_eco_sdc)

# PICTURE OF THE CHANGE
# The clusters that the change takes spares from, in the changed layout, with
# the used spares marked and numbered, and the log naming each number's spare
# and role.
# The open layout viewer highlights only in its GUI mode, so it runs there
# off screen, and the picture is then scaled down for the repository.
ECO_PICTURE_DEF ?= $(ECO_HANDOFF_FINAL)/castlegar_bpe_top.def
ECO_PICTURE_CHANGES ?= $(ECO_CHANGES)
ECO_PICTURE_WIDTH := 1000

eco-picture:
	@test -s $(ECO_PICTURE_DEF) || { echo "FAIL $(ECO_PICTURE_DEF) is missing or empty: make eco-final comes first"; exit 1; }
	rm -f $(ECO)/castlegar_bpe_top_eco.full.png $(ECO)/castlegar_bpe_top_eco.png
	PICTURE_LEFS="$(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(COLUMN_ABSTRACT)/column_module.lef" \
	PICTURE_DEF=$(ECO_PICTURE_DEF) PICTURE_CHANGES=$(ECO_PICTURE_CHANGES) PICTURE_PNG=$(ECO)/castlegar_bpe_top_eco.full.png \
	PICTURE_RESOLUTION=0.05 QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -threads $(FLOW_THREADS) \
	    flow/eco/eco_picture.tcl > $(ECO)/eco_picture.log 2>&1 || { tail -20 $(ECO)/eco_picture.log; exit 1; }
	grep '^eco picture:' $(ECO)/eco_picture.log
	convert $(ECO)/castlegar_bpe_top_eco.full.png -resize $(ECO_PICTURE_WIDTH) -colors 128 \
	    PNG8:$(ECO)/castlegar_bpe_top_eco.png
	@ls -l $(ECO)/castlegar_bpe_top_eco.png
