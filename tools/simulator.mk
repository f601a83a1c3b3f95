# FOUR-STATE SIMULATOR
FOUR_STATE_SIM ?= poppy
FOUR_STATE_THREADS ?= 1

# $(call four_state_run,FILE_LIST,TOP,SEED,PLUSARGS)
four_state_run = $(FOUR_STATE_SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(FOUR_STATE_THREADS) --build-threads 4 $(4)

# $(call four_state_random_start,SEED,MODULE)
# The design starts from random two-state values instead of unknowns.
four_state_random_start = --two-state=random:$(1) --two-state-module $(2)

# Gate-level runs take the kit's cell models without their timing.
four_state_netlist_options = -nospecify

# WORKLOAD TRACE
# $(call four_state_trace,FILE)
# The dump holds every signal of the run from time 0 to its end, the pins of
# the kit's cells included, so a gate-level run gives each cell pin its own
# activity. A placed partition's run writes about 3.5 GB.
four_state_trace = -vcd $(1)
