include tools/simulator.mk

# TESTBENCH SOURCES
BENCH_DIR := build/bench
BENCH_TOP := castlegar_bpe_tb
BENCH_THREADS := 4
BENCH_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_SOURCES = $(sort $(wildcard rtl/*.sv)) tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    tb/castlegar_bpe_checker.sv tb/castlegar_bpe_irq_checker.sv tb/castlegar_bpe_tb.sv
BENCH_LIST := $(BENCH_DIR)/bench.f
BENCH_EXE := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

# CLOCK PERIODS
# The bench must pass at both core periods of the pair. It runs at the first clock's period in the
# design description, and the targets named other-period at the other one.
BENCH_DESIGN ?= design.json
BENCH_PERIODS_NS := 10.416 11.904
BENCH_DESIGN_PERIOD_NS := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(BENCH_DESIGN))
BENCH_PERIOD_NS = $(BENCH_DESIGN_PERIOD_NS)
BENCH_OTHER_PERIOD_NS = $(if $(filter $(BENCH_DESIGN_PERIOD_NS),$(BENCH_PERIODS_NS)),$(filter-out $(BENCH_DESIGN_PERIOD_NS),$(BENCH_PERIODS_NS)),$(error $(BENCH_DESIGN) gives $(BENCH_DESIGN_PERIOD_NS) ns, which is not one of $(BENCH_PERIODS_NS)))

# RUNS
# Each run is test:seed, and the first list holds the sign-off runs. The cases that hold whole
# frames take about a minute each and stay out of it. The four-state simulator also repeats the
# reset runs from a random start state. Verilator's random start is not used, because a flop whose
# asynchronous reset is low from time 0 sees no edge there and keeps its random value until the
# first clock edge.
#
# CORE CYCLES OF THE SIGN-OFF RUNS
# At 10.416 ns, as the runs print them in r14's sign-off (runs/r14_closing_run.rst).
#   workload            75,818     params_tile_row     41,796
#   wrap                41,368     errors_tile_row     42,442
#   backpressure        95,556     disable_tile_row    47,006
#   apb                 66,998     messages           122,642
#   resets             143,874     messages_odd_flat   83,169
#   reset_sweep        668,875     early_rows       1,032,326
#   total            2,461,870
BENCH_RUNS ?= workload:1 wrap:2 backpressure:3 apb:4 resets:5 reset_sweep:6 params_tile_row:7 errors_tile_row:8 disable_tile_row:9 messages:10 messages_odd_flat:11 early_rows:12
BENCH_RANDOM_RUNS ?= resets:11:random reset_sweep:12:random
BENCH_FRAME_RUNS ?= params:10 errors:11 early_frame:12 disable:13 frames_irq:13 frame_loss:14 lines_past:15

# $(call bench_loop,RUNS,LOG_FOLDER,COMMAND,RANDOM_START)
# The command gets the plusargs, and a run in RUNS with a third field :random gets the random
# start options first. A run passes when it exits 0, prints no BENCH FAIL, and its last line
# other than the simulators' own notes is BENCH PASS.
define bench_loop
	@mkdir -p $(2)
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(1); do \
	    test=$$(echo $$run | cut -d: -f1); seed=$$(echo $$run | cut -d: -f2); \
	    start_options=""; name=$$test; \
	    if [ "$$(echo $$run | cut -d: -f3)" = random ]; then start_options="$(4) +random_start"; name=$$test-random-$$seed; fi; \
	    log=$(2)/$$name.log; start=$$(date +%s.%N); \
	    $(3) $$start_options +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2> $$log.err; \
	    status=$$?; \
	    seconds=$$(awk "BEGIN{print $$(date +%s.%N) - $$start}"); \
	    if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $$log \
	        && [ "$$(grep -v -e '^- ' -e '^$$' $$log | tail -1)" = "BENCH PASS" ]; then \
	        verdict=PASS; \
	    else \
	        verdict="FAIL (exit $$status)"; failed=$$((failed + 1)); \
	        if [ -f tb/pending ] && grep -q "^$$name " tb/pending; then verdict="$$verdict, listed in tb/pending"; fi; \
	    fi; \
	    printf '%-20s %8.2f s  %s\n' $$name $$seconds "$$verdict"; \
	done; \
	printf '%-20s %8.2f s\n' total $$(awk "BEGIN{print $$(date +%s.%N) - $$total_start}"); \
	[ $$failed -eq 0 ]
endef

.PHONY: bench bench-build bench-random bench-frames bench-4state bench-list-update bench-census-proof
.PHONY: bench-other-period bench-random-other-period bench-signoff-other-period

bench-list-update:
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(BENCH_SOURCES) \
	    -v $(BENCH_CELLS)/primitives.v -v $(BENCH_CELLS)/sky130_fd_sc_hd.v > $(BENCH_LIST).new
	@if cmp -s $(BENCH_LIST).new $(BENCH_LIST); then rm $(BENCH_LIST).new; else mv $(BENCH_LIST).new $(BENCH_LIST); fi

$(BENCH_LIST): bench-list-update

# VERILATOR
# The model is compiled at -O1, as sign-off compiles it, so that the run times printed here are
# the ones that sign-off holds to its limit. The compiler's default -Os made the runs 30% slower.
$(BENCH_EXE): $(BENCH_LIST) $(BENCH_SOURCES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
	    --top-module $(BENCH_TOP) -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/verilator \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    -f $(BENCH_LIST) > $(BENCH_DIR)/verilator.log 2>&1 \
	    || (grep -A3 '%Error' $(BENCH_DIR)/verilator.log | head -40; exit 1)

bench-build: $(BENCH_EXE)

bench: $(BENCH_EXE)
	$(call bench_loop,$(BENCH_RUNS),$(BENCH_DIR)/logs,$(BENCH_EXE),)

bench-frames: $(BENCH_EXE)
	$(call bench_loop,$(BENCH_FRAME_RUNS),$(BENCH_DIR)/logs,$(BENCH_EXE),)

bench-other-period: BENCH_PERIOD_NS = $(BENCH_OTHER_PERIOD_NS)
bench-other-period: $(BENCH_EXE)
	$(call bench_loop,$(BENCH_RUNS),$(BENCH_DIR)/logs-$(BENCH_PERIOD_NS),$(BENCH_EXE),)

# FOUR-STATE SIMULATOR
bench-4state: $(BENCH_LIST)
	$(call bench_loop,$(BENCH_RUNS) $(BENCH_RANDOM_RUNS),$(BENCH_DIR)/logs4,$(call four_state_run,$(BENCH_LIST),$(BENCH_TOP),$$seed),$(call four_state_random_start,$$seed,castlegar_bpe_top))

# RANDOM START
# The resets run from a random two-state start, one run per seed.
BENCH_RANDOM_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15
bench_random_runs = $(foreach seed,$(BENCH_RANDOM_SEEDS),resets:$(seed):random)

bench-random: $(BENCH_LIST)
	$(call bench_loop,$(bench_random_runs),$(BENCH_DIR)/logs4-random-$(BENCH_PERIOD_NS),$(call four_state_run,$(BENCH_LIST),$(BENCH_TOP),$$seed),$(call four_state_random_start,$$seed,castlegar_bpe_top))

bench-random-other-period: BENCH_PERIOD_NS = $(BENCH_OTHER_PERIOD_NS)
bench-random-other-period: bench-random

# SIGN-OFF AT THE OTHER PERIOD
# The design and bench checks of both levels, from copies of the design descriptions and sign-off
# configurations whose first clock runs at the other period. The committed files keep theirs.
BENCH_SIGNOFF_THREADS ?= 4
BENCH_VARIANT_DIR = build/period-$(BENCH_OTHER_PERIOD_NS)

bench-signoff-other-period:
	python3 scripts/period_variant.py --config signoff/castlegar_bpe_top.toml --period-ns $(BENCH_OTHER_PERIOD_NS) --out $(BENCH_VARIANT_DIR)
	python3 scripts/period_variant.py --config signoff/column_module.toml --period-ns $(BENCH_OTHER_PERIOD_NS) --out $(BENCH_VARIANT_DIR)
	signoff run $(BENCH_VARIANT_DIR)/castlegar_bpe_top.toml --only design,bench --out $(BENCH_VARIANT_DIR)/signoff-castlegar_bpe_top -j $(BENCH_SIGNOFF_THREADS)
	signoff run $(BENCH_VARIANT_DIR)/column_module.toml --only design,bench --out $(BENCH_VARIANT_DIR)/signoff-column_module -j $(BENCH_SIGNOFF_THREADS)

# CENSUS STALL PROOF
# The cost stages of the census hold only while the load bus refuses a word. The proof shows
# that the bus never refuses one, so no run can reach that hold (Surviving mutants, Release 1.3).
bench-census-proof:
	@mkdir -p $(BENCH_DIR)
	cd tb/formal && sby -f -d $(abspath $(BENCH_DIR))/census_stall census_stall.sby
