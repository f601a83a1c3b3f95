include tools/simulator.mk

CHECKS := $(BUILD)/checks
CHECKS_THREADS := 4
CHECKS_TIMEOUT := 600
CHECKS_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHECKS_SRAM_MODEL := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

.PHONY: four-state four-state-rtl four-state-netlist

# SCAN SHIFT
# Every chain of each level's final netlist is flushed in shift mode from
# unknown flops, and its output is compared bit by bit with the pattern
# delayed by the length that the layout wrote for the chain.
COLUMN_SCAN_NETLIST ?= $(BUILD)/column_module/final/column_module.v
TOP_SCAN_NETLIST ?= $(BUILD)/castlegar_bpe_top/final/castlegar_bpe_top.v
COLUMN_SCAN_CHAINS ?= $(BUILD)/column_module/orfs/results/sky130hd/column_module/base/scan_chains.txt
TOP_SCAN_CHAINS ?= $(BUILD)/castlegar_bpe_top/scan_chains.txt
SCAN_SEED ?= 1
SCAN_CELLS := -v $(CHECKS_CELLS)/primitives.v -v $(CHECKS_CELLS)/sky130_fd_sc_hd.v
COLUMN_SCAN_SOURCES = scripts/scan_shift/scan_shift_tb.sv $(COLUMN_SCAN_NETLIST)
TOP_SCAN_SOURCES = -DSCAN_TOP scripts/scan_shift/scan_shift_tb.sv $(TOP_SCAN_NETLIST) $(COLUMN_SCAN_NETLIST) $(CHECKS_SRAM_MODEL)

# Chain lengths as plusargs: the partition's file has a line per flop, the
# top's a line per chain with the length in field 5.
column_scan_lengths = awk '{count[$$1]++} END {for (chain in count) printf "+length%d=%d ", chain, count[chain]}' $(COLUMN_SCAN_CHAINS)
top_scan_lengths = awk '{printf "+length%d=%d ", $$1, $$5}' $(TOP_SCAN_CHAINS)

# $(call scan_verdict,LOG,NAME)
# A run passes when it exits 0, prints no SCAN FAIL and ends with SCAN PASS.
# The exit status of the run is in the shell variable status.
define scan_verdict
	seconds=$$(awk "BEGIN{print $$(date +%s.%N) - $$start}"); \
	grep '^SCAN' $(1); \
	if [ $$status -ne 0 ] || grep -q 'SCAN FAIL' $(1) || [ "$$(grep '^SCAN' $(1) | tail -1)" != "SCAN PASS" ]; then \
	    printf 'scan shift %s: FAIL (exit %s, %.1f s)\n' $(2) $$status $$seconds; exit 1; \
	fi; \
	printf 'scan shift %s: PASS (%.1f s)\n' $(2) $$seconds
endef

# $(call scan_shift,NAME,SOURCES,LENGTHS)
define scan_shift
	@mkdir -p $(CHECKS)/scan
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(2) $(SCAN_CELLS) > $(CHECKS)/scan/$(1).f
	@lengths=$$($(3)) || exit 1; echo "chain lengths: $$lengths"; \
	start=$$(date +%s.%N); \
	timeout $(CHECKS_TIMEOUT) $(call four_state_run,$(CHECKS)/scan/$(1).f,scan_shift_tb,$(SCAN_SEED),$(four_state_netlist_options) $$lengths) \
	    > $(CHECKS)/scan/$(1).log 2>&1; \
	status=$$?; \
	$(call scan_verdict,$(CHECKS)/scan/$(1).log,$(1))
endef

.PHONY: scan-shift scan-shift-column scan-shift-top

scan-shift: scan-shift-column scan-shift-top

scan-shift-column: $(COLUMN_SCAN_NETLIST) $(COLUMN_SCAN_CHAINS)
	$(call scan_shift,column,$(COLUMN_SCAN_SOURCES),$(column_scan_lengths))

scan-shift-top: $(TOP_SCAN_NETLIST) $(COLUMN_SCAN_NETLIST) $(TOP_SCAN_CHAINS)
	$(call scan_shift,top,$(TOP_SCAN_SOURCES),$(top_scan_lengths))

# SCAN SHIFT IN VERILATOR
# The same runs in two states, with every flop starting from a random value,
# so a bit that depends on an uninitialized flop shows as a wrong bit. The
# generated code is compiled without optimization, which halves the build
# of the top and costs less than that in run time.
SCAN_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
    --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= \
    -j $(CHECKS_THREADS) -MAKEFLAGS OPT_FAST=-O0 --top-module scan_shift_tb

# $(call scan_verilator_run,NAME,LENGTHS)
define scan_verilator_run
	@lengths=$$($(2)) || exit 1; echo "chain lengths: $$lengths"; \
	start=$$(date +%s.%N); \
	timeout $(CHECKS_TIMEOUT) $(CHECKS)/verilator_$(1)/Vscan_shift_tb $$lengths +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) \
	    > $(CHECKS)/verilator_$(1)/run.log 2>&1; \
	status=$$?; \
	$(call scan_verdict,$(CHECKS)/verilator_$(1)/run.log,verilator_$(1))
endef

.PHONY: scan-shift-verilator

scan-shift-verilator: $(CHECKS)/verilator_column/Vscan_shift_tb $(CHECKS)/verilator_top/Vscan_shift_tb \
    $(COLUMN_SCAN_CHAINS) $(TOP_SCAN_CHAINS)
	$(call scan_verilator_run,column,$(column_scan_lengths))
	$(call scan_verilator_run,top,$(top_scan_lengths))

$(CHECKS)/verilator_column/Vscan_shift_tb: scripts/scan_shift/scan_shift_tb.sv $(COLUMN_SCAN_NETLIST)
	@mkdir -p $(@D)
	$(SCAN_VERILATOR) --Mdir $(@D) $(COLUMN_SCAN_SOURCES) $(SCAN_CELLS) \
	    > $(@D)/verilator.log 2>&1 || (grep -A3 '%Error' $(@D)/verilator.log | head -40; exit 1)

$(CHECKS)/verilator_top/castlegar_bpe_top.v: $(TOP_SCAN_NETLIST) scripts/scan_shift/rename_clashes.py
	@mkdir -p $(@D)
	python3 scripts/scan_shift/rename_clashes.py $< $@

$(CHECKS)/verilator_top/Vscan_shift_tb: scripts/scan_shift/scan_shift_tb.sv $(CHECKS)/verilator_top/castlegar_bpe_top.v \
    $(COLUMN_SCAN_NETLIST)
	$(SCAN_VERILATOR) --Mdir $(@D) \
	    $(subst $(TOP_SCAN_NETLIST),$(CHECKS)/verilator_top/castlegar_bpe_top.v,$(TOP_SCAN_SOURCES)) $(SCAN_CELLS) \
	    > $(@D)/verilator.log 2>&1 || (grep -A3 '%Error' $(@D)/verilator.log | head -40; exit 1)

# FOUR-STATE RESET
# The top starts from unknown values, both resets are applied at their
# minimum length, and no control output may be unknown after the release.
FOUR_STATE := $(CHECKS)/four_state
FOUR_STATE_SEED ?= 1
FOUR_STATE_TOP_NETLIST ?= $(BUILD)/castlegar_bpe_top/final/castlegar_bpe_top.v
FOUR_STATE_COLUMN_NETLIST ?= $(COLUMN_SCAN_NETLIST)
FOUR_STATE_BENCH := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    scripts/four_state/sram_port1_monitor.sv scripts/four_state/four_state_tb.sv
FOUR_STATE_RTL = $(sort $(wildcard rtl/*.sv))

four-state: four-state-rtl four-state-netlist

# $(call four_state_check,NAME,SOURCES,OPTIONS)
# A run passes when it exits 0, prints no FOUR-STATE FAIL and ends with
# FOUR-STATE PASS.
define four_state_check
	@mkdir -p $(FOUR_STATE)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(2) $(FOUR_STATE_BENCH) \
	    -v $(CHECKS_CELLS)/primitives.v -v $(CHECKS_CELLS)/sky130_fd_sc_hd.v > $(FOUR_STATE)/$(1).f
	@start=$$(date +%s.%N); \
	timeout $(CHECKS_TIMEOUT) $(call four_state_run,$(FOUR_STATE)/$(1).f,four_state_tb,$(FOUR_STATE_SEED),$(3)) \
	    > $(FOUR_STATE)/$(1).log 2>&1; \
	status=$$?; seconds=$$(awk "BEGIN{print $$(date +%s.%N) - $$start}"); \
	grep '^FOUR-STATE' $(FOUR_STATE)/$(1).log; \
	if [ $$status -ne 0 ] || grep -q 'FOUR-STATE FAIL' $(FOUR_STATE)/$(1).log \
	    || [ "$$(grep '^FOUR-STATE' $(FOUR_STATE)/$(1).log | tail -1)" != "FOUR-STATE PASS" ]; then \
	    printf 'four-state %s: FAIL (exit %s, %.1f s)\n' $(1) $$status $$seconds; exit 1; \
	fi; \
	printf 'four-state %s: PASS (%.1f s)\n' $(1) $$seconds
endef

four-state-rtl:
	$(call four_state_check,rtl,$(FOUR_STATE_RTL),)

four-state-netlist: $(FOUR_STATE_TOP_NETLIST) $(FOUR_STATE_COLUMN_NETLIST)
	$(call four_state_check,netlist,$(FOUR_STATE_TOP_NETLIST) $(FOUR_STATE_COLUMN_NETLIST),$(four_state_netlist_options))

# POWER FEEDS
# The [power] sources of both levels come from the routed layouts, and the
# check fails when the committed points differ from what they give now.
POWER_FEEDS_COLUMN_DEF ?= $(BUILD)/column_module/final/column_module.def
POWER_FEEDS_TOP_DEF ?= $(BUILD)/castlegar_bpe_top/final/castlegar_bpe_top.def
POWER_FEEDS_COLUMN_CONFIG ?= signoff/column_module.toml
POWER_FEEDS_TOP_CONFIG ?= signoff/castlegar_bpe_top.toml
POWER_FEEDS = python3 scripts/power_feeds.py --column-def $(POWER_FEEDS_COLUMN_DEF) --top-def $(POWER_FEEDS_TOP_DEF) \
    --column-config $(POWER_FEEDS_COLUMN_CONFIG) --top-config $(POWER_FEEDS_TOP_CONFIG)

.PHONY: power-feeds power-feeds-check

power-feeds:
	$(POWER_FEEDS) --write

power-feeds-check:
	$(POWER_FEEDS)

# IR DROP OVER BOTH LEVELS
# The partition's worst drop and the top's drop add on each rail, against
# the specification's static drop limit. The runs are those of make signoff.
IR_SUM_COLUMN_RUN ?= $(BUILD)/signoff/column_module
IR_SUM_TOP_RUN ?= $(BUILD)/signoff/castlegar_bpe_top
IR_SUM_LIMIT_PCT := 3.0

.PHONY: ir-sum

ir-sum:
	python3 scripts/ir_sum.py --column-run $(IR_SUM_COLUMN_RUN) --top-run $(IR_SUM_TOP_RUN) --limit-pct $(IR_SUM_LIMIT_PCT)

# POWER BY UNIT
# Both levels' instance power from make signoff, summed by unit and group.
# Each table fails when its total misses the run's power_mw.
POWER_TABLE_TOP_RUN ?= $(BUILD)/signoff/castlegar_bpe_top
POWER_TABLE_COLUMN_RUN ?= $(BUILD)/signoff/column_module

.PHONY: power-table

power-table:
	@mkdir -p $(CHECKS)
	@python3 scripts/power_table.py --run $(POWER_TABLE_TOP_RUN) --partition-run $(POWER_TABLE_COLUMN_RUN) \
	    > $(CHECKS)/power_table.txt; top=$$?; \
	echo >> $(CHECKS)/power_table.txt; \
	python3 scripts/power_table.py --run $(POWER_TABLE_COLUMN_RUN) >> $(CHECKS)/power_table.txt; column=$$?; \
	cat $(CHECKS)/power_table.txt; \
	[ $$top -eq 0 ] && [ $$column -eq 0 ]
