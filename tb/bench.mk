include tools/simulator.mk

# TESTBENCH SOURCES
BENCH_DIR := build/bench
BENCH_TOP := castlegar_bpe_tb
BENCH_THREADS := 4
BENCH_PERIOD_NS := 11.904
BENCH_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_SOURCES = $(sort $(wildcard rtl/*.sv)) tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    tb/castlegar_bpe_checker.sv tb/castlegar_bpe_irq_checker.sv tb/castlegar_bpe_tb.sv
BENCH_LIST := $(BENCH_DIR)/bench.f
BENCH_EXE := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

# RUNS
# Each run is test:seed, and the first list holds the sign-off runs. The cases that hold whole
# frames take about a minute each and stay out of it. The four-state simulator also repeats the
# reset runs from a random start state. Verilator's random start is not used, because a flop whose
# asynchronous reset is low from time 0 sees no edge there and keeps its random value until the
# first clock edge.
BENCH_RUNS ?= workload:1 wrap:2 backpressure:3 apb:4 resets:5 reset_sweep:6 params_tile_row:7 errors_tile_row:8 disable_tile_row:9 messages:10 messages_odd_flat:11 early_rows:12
BENCH_RANDOM_RUNS ?= resets:11:random reset_sweep:12:random
BENCH_FRAME_RUNS ?= params:10 errors:11 early_frame:12 disable:13 frames_irq:13 frame_loss:14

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
	    if [ "$$(echo $$run | cut -d: -f3)" = random ]; then start_options="$(4)"; name=$$test-random; fi; \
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

.PHONY: bench bench-build bench-random bench-frames bench-4state bench-list-update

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

# FOUR-STATE SIMULATOR
bench-4state: $(BENCH_LIST)
	$(call bench_loop,$(BENCH_RUNS) $(BENCH_RANDOM_RUNS),$(BENCH_DIR)/logs4,$(call four_state_run,$(BENCH_LIST),$(BENCH_TOP),$$seed),$(call four_state_random_start,$$seed,castlegar_bpe_top))
