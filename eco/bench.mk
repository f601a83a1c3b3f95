# RELEASE 1.4 TESTBENCH
# The patched copy's bench is built from the files that its design description
# lists, in a folder of its own, and runs the copy's sign-off and frame runs.
ECO_BENCH_DIR := $(ECO)/bench
eco_design_files = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(1)))' $(ECO_SRC)/design.json)
eco_bench_files = $(call eco_design_files,d["files"] + d["bench"]["files"])
eco_bench = $(MAKE) --no-print-directory -f $(ECO_SRC)/tb/bench.mk BENCH_DIR=$(ECO_BENCH_DIR) \
    BENCH_SOURCES='$(eco_bench_files)'

.PHONY: eco-bench eco-bench-build eco-bench-frames eco-bench-4state

eco-bench-build: eco-src
	$(eco_bench) bench-build

eco-bench: eco-src
	$(eco_bench) bench

eco-bench-frames: eco-src
	$(eco_bench) bench-frames

eco-bench-4state: eco-src
	$(eco_bench) bench-4state
