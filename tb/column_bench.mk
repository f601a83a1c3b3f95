# PARTITION TESTBENCH
# The bench of column_module at its own ports. Its runs are the design description's, so that
# these targets and sign-off's bench check run the same list.
COLUMN_BENCH_DIR := build/column-bench
COLUMN_BENCH_DESIGN := designs/column_module.json
COLUMN_BENCH_THREADS ?= 3
COLUMN_BENCH_TOP := column_module_tb
COLUMN_BENCH_EXE := $(COLUMN_BENCH_DIR)/verilator/V$(COLUMN_BENCH_TOP)
COLUMN_BENCH_SOURCES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $(COLUMN_BENCH_DESIGN))
COLUMN_BENCH_RUNS = $(shell python3 -c 'import json, sys; print(" ".join(a.replace(" ", "%") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(COLUMN_BENCH_DESIGN))
COLUMN_BENCH_PERIOD_NS = $(BENCH_DESIGN_PERIOD_NS)

$(COLUMN_BENCH_EXE): $(COLUMN_BENCH_SOURCES) $(COLUMN_BENCH_DESIGN)
	@mkdir -p $(COLUMN_BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
	    --top-module $(COLUMN_BENCH_TOP) -j $(COLUMN_BENCH_THREADS) --Mdir $(COLUMN_BENCH_DIR)/verilator \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -DFUNCTIONAL -DUNIT_DELAY= \
	    $(COLUMN_BENCH_SOURCES) -v $(BENCH_CELLS)/primitives.v -v $(BENCH_CELLS)/sky130_fd_sc_hd.v \
	    > $(COLUMN_BENCH_DIR)/verilator.log 2>&1 \
	    || (grep -A3 '%Error' $(COLUMN_BENCH_DIR)/verilator.log | head -40; exit 1)

# $(call column_bench_loop,LOG_FOLDER)
# Each run gets its plusargs and the period last, as sign-off gives them. A run passes when it
# exits 0, prints no BENCH FAIL, and its last line other than the simulator's notes is BENCH PASS.
define column_bench_loop
	@mkdir -p $(1)
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(COLUMN_BENCH_RUNS); do \
	    plusargs=$$(echo $$run | tr '%' ' '); name=$$(echo $$plusargs | tr -d '+' | tr ' ' ','); \
	    log=$(1)/$$name.log; start=$$(date +%s.%N); \
	    $(COLUMN_BENCH_EXE) $$plusargs +period_ns=$(COLUMN_BENCH_PERIOD_NS) > $$log 2> $$log.err; \
	    status=$$?; \
	    seconds=$$(awk "BEGIN{print $$(date +%s.%N) - $$start}"); \
	    if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $$log \
	        && [ "$$(grep -v -e '^- ' -e '^$$' $$log | tail -1)" = "BENCH PASS" ]; then \
	        verdict=PASS; \
	    else \
	        verdict="FAIL (exit $$status)"; failed=$$((failed + 1)); \
	    fi; \
	    printf '%-52s %8.2f s  %s\n' $$name $$seconds "$$verdict"; \
	done; \
	printf '%-52s %8.2f s\n' total $$(awk "BEGIN{print $$(date +%s.%N) - $$total_start}"); \
	[ $$failed -eq 0 ]
endef

.PHONY: column-bench column-bench-build column-bench-other-period column-bench-cases

column-bench-build: $(COLUMN_BENCH_EXE)

column-bench: $(COLUMN_BENCH_EXE)
	$(call column_bench_loop,$(COLUMN_BENCH_DIR)/logs)

column-bench-other-period: COLUMN_BENCH_PERIOD_NS = $(BENCH_OTHER_PERIOD_NS)
column-bench-other-period: $(COLUMN_BENCH_EXE)
	$(call column_bench_loop,$(COLUMN_BENCH_DIR)/logs-$(COLUMN_BENCH_PERIOD_NS))

# The tile cases come from the reference model, never from a simulation of the RTL.
column-bench-cases:
	python3 model/gen_column_cases.py
